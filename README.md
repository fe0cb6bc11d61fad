# Bargello-FAB

Bargello-FAB is the cell switch fabric of an 8x100GbE aggregation switch: eight 128-bit
ingress cell streams switched over four planes to eight egress streams, in order within
each flow. Four identical hardened tiles (`bargello_tile`, two ports each, eight register
file macros) sit around a central spine that holds the four 8x8 plane crossbars, the
matcher, the count FIFOs and the register port. The design is ASAP7 at 1.0 GHz and is signed
off at two levels, `bargello_tile` and `bargello_fab`.

![Routed tile](runs/bargello_tile_routed_tile-08.png)

The picture is the routed tile of run tile-08. The placed top of run fab-08 is in
`runs/bargello_fab_placed_fab-08.png`.

## Targets and results

The design is not signed off. The tile has been taken to GDS and through a full `signoff
run`; the top is placed only. Figures below come from the runs of commit 2d71b86 (runs named in
`runs/runs.rst`). Figures that rest on the register files' typical-only Liberty or on the
placed tile abstract are estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| 1.0 GHz at SS, setup | tile +16.6 ps (sign-off, extracted); top +47.4 ps at placement, ideal clock, placed tile abstract (estimate) | tile-08, fab-08 |
| Hold at FF | tile +4.1 ps (sign-off) | tile-08 |
| Throughput at 90% load, at least 709.6 Gb/s | 716.9 Gb/s | bench `test=workload` |
| No ingress stall at 90% load | 0 stall cycles (bench, fixed spacing); reference model 0 at fixed spacing, 63 in 4,000,000 port cycles at random spacing | bench, `runs/r1_reference_model.rst` |
| Full stripe into an empty fabric within 68 cycles | 44 cycles (worst of 16 phases) | bench `test=latency` |
| Insertion delay at most 600 ps from the corner pin | tile 306 ps mean at SS (tile share); top not built | tile-08 |
| Skew at most 100 ps across tiles and spine | tile 56 ps at SS; top not built | tile-08 |
| SLVT at most 32% of cells | tile 19.9% | tile-08, `make check-tile` |
| Static IR drop, tile share 0.6% | 1.24% (open) | tile-08 |
| Static IR drop, top share 2.4% | not run | |
| Plane link, two cycles tile register to tile register | two cycles by construction (station register in the spine) | RTL, bench latency |
| Cells, estimate 98,000 placed | tile 31,304 placed (four copies 125,216) and top 38,310 of its own, about 163,500 | tile-08, fab-08 |
| Coverage, 90% of lines and branches | tile 100% / 96.9%, top 99.7% / 99.6% | sign-off `coverage` |
| Mutants | top 29 of 30 (control 19 of 20), tile main bench 26 of 30 | sign-off `mutants` |


## Status

Closed:

- Full-size RTL of every unit, with its own unit benches, and the self-checking top-level
  testbench (eleven runs, 9.7 s) passing at both levels, with coverage and mutants, in CI.
- Murphi models of the ordering protocol (`make model`) and the reference model with its
  buffer study, both recorded in `doc/`.
- Tile: placed, clock tree, routed with no router marker, GDS, LEF and per-corner Liberty.
  The last full `signoff run` (tile-08) passed every check but `ir`, `drc` and `lvs`; the
  two layout checks failed on two wires lost in streaming the GDS, and after the stream
  script was fixed `signoff run --only lvs,drc` passed both. The full run was not repeated.
- Top: placed at 1.0 GHz with zero global-route overflow across the spine midline (R6).

Open (each in `signoff/pending` with its figure):

- Tile static IR drop 1.24% against its 0.6% share, at the output queue macros.
- Top clock trunk, routing, GDS, flat timing across both levels and the boundary slack
  table: not done. The top's clock balancing was tried only on the placed tile abstract.
- Ingress stalls with random arrival spacing in the reference model (not a sign-off
  figure, kept as an open item of the specification).
- The RTL is not frozen; the outlines are still the first estimates
  (tile 94.6 um x 117.7 um, die 264.4 um x 248.4 um).
- The placed cell count is about 163,500 against the plan's estimate of 98,000; the
  specification records the measured counts.


## Building and testing

The tools needed are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, g++ and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The Murphi models need Debian's
`rumur`.

The test command is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile
flow through global placement with its gate (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), the floorplan and scan check of the
placed tile, `signoff run --early` on each level and the reference model's self-test.
`.ci/run` installs what it needs and calls it.

| Target | What it builds |
|---|---|
| `make tile`, `make fab` | One level through placement under `build/flow/LEVEL/` |
| `make ci` | The checks above |
| `make tile-checks` | The tile's own scripts: targets, scan shift, four-state reset simulation |
| `make signoff-tile` | The full sign-off run of the tile |
| `make model` | The Murphi models (outside CI) |
| `make -C model/refmodel r1` | The reference model's buffer study |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the register file models |
| `tb/` | Self-checking top-level testbench |
| `tests/unit/` | Unit benches of the RTL units |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, and the settings of each level |
| `scripts/` | The project's own checks |
| `model/` | Reference model (C++) and Murphi models |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, models |
| `runs/` | Run table, run records and pictures |
