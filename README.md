# Bargello-FAB

Bargello-FAB is the cell switch fabric of an 8x100GbE aggregation switch: eight 128-bit
ingress cell streams switched over four planes to eight egress streams, in order within
each flow. Four identical hardened tiles (`bargello_tile`, two ports each, eight register
file macros) sit around a central spine that holds the four 8x8 plane crossbars, the
matcher, the count FIFOs and the register port. The design is ASAP7 at 1.0 GHz and is signed
off at two levels, `bargello_tile` and `bargello_fab`.

![Routed tile](runs/bargello_tile_routed_tile-09.png)

The picture is the routed tile of run tile-09 (commit 83e9859). The placed top of run fab-08
is in `runs/bargello_fab_placed_fab-08.png`.

## Targets and results

The tile is signed off: the full `signoff run` of tile-09 (commit 83e9859) printed
`SIGNOFF PASS bargello_tile`. The top is not signed off: run fab-09 has its clock tree and
global route, and its detailed routing, sign-off, flat timing and boundary slack table are
open. Figures that rest on the register files' typical-only Liberty are estimates. Runs are
named in `runs/runs.rst`.

| Target (specification) | Measured | Source |
|---|---|---|
| 1.0 GHz at SS, setup | tile +3.2 ps (sign-off, extracted); top +8.5 ps after global route (flow, estimated parasitics) | tile-09, fab-09 |
| Hold at FF | tile +8.6 ps (sign-off); top -10.9 ps after global route (flow), left to the ECO stage | tile-09, fab-09 |
| Throughput at 90% load, at least 709.6 Gb/s | 716.9 Gb/s | bench `test=workload` |
| No ingress stall at 90% load | 0 stall cycles (bench, fixed spacing); reference model 0 at fixed spacing, 63 in 4,000,000 port cycles at random spacing | bench, `runs/r1_reference_model.rst` |
| Full stripe into an empty fabric within 68 cycles | 44 cycles (worst of 16 phases) | bench `test=latency` |
| Insertion delay at most 600 ps from the corner pin | 546 ps latest at SS, tiles and spine, after the top's tree (flow, placement parasitics) | fab-09 `clock_balance.rpt` |
| Skew at most 100 ps across tiles and spine | 81 ps at SS after the top's tree (flow); tile alone 56.7 ps | fab-09, tile-09 |
| SLVT at most 32% of cells | tile 19.5% | tile-09, `make check-tile` |
| Static IR drop, tile share 0.6% | 0.454% VDD, 0.305% VSS (sign-off) | tile-09 |
| Static IR drop, top share 2.4% | not run | |
| Plane link, two cycles tile register to tile register | two cycles by construction (station register in the spine) | RTL, bench latency |
| Cells, estimate 98,000 placed | tile 31,997 placed (four copies 127,988) and top 38,304 of its own at placement, about 166,300 | tile-09, fab-09 |
| Coverage, 90% of lines and branches | tile 100% / 96.9%, top 99.7% / 99.6% | sign-off `coverage` |
| Mutants | top 29 of 30 (control 19 of 20); tile 27 of 30 with the ingress unit bench, 26 of 30 with the main bench alone (control 18 of 20); survivors listed by sign-off are open | sign-off `mutants`, tile-09 |


## Status

RTL freeze: the RTL is frozen at commit 022ce9b (2026-12-21), with the outlines the frozen
RTL gives at 52% utilization: tile 94.608 um x 117.720 um, die 264.384 um x 248.400 um
(`doc/spec.rst`, section 12). A later RTL change needs a reason from a report, a review
finding or a failing test.

Closed:

- Full-size RTL of every unit, with its own unit benches, and the self-checking top-level
  testbench (eleven runs, 9.7 s) passing at both levels, with coverage and mutants, in CI.
- Murphi models of the ordering protocol (`make model`) and the reference model with its
  buffer study, both recorded in `doc/`.
- Tile signed off (tile-09): routed with no router marker, GDS, LEF and Liberty written one
  corner a session; `make tile-checks` passes (scan shift through all chains, four-state
  reset simulation, SLVT share, insertion delay and skew).
- Top clock tree within the 600 ps and 100 ps targets at the flow's estimate (fab-09).

Open (in `signoff/pending` where sign-off judges them):

- Top: detailed routing, GDS and the full `signoff run` of fab-09 are in progress; until
  they land every top check is pending (`bargello_fab:*`).
- Flat timing across both levels and the boundary slack table (`make fab-flat`): need the
  routed top.
- Ingress stalls with random arrival spacing in the reference model (not a sign-off
  figure, kept as an open item of the specification).
- The placed cell count is about 166,300 against the plan's estimate of 98,000; the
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
| `make tile-views fab-gds` | Routed tile with its views, then the top to GDS |
| `make fab-checks` | The top's scan shift through all twenty chains and its four-state reset simulation |
| `make -j4 fab-flat` | Flat timing of both levels, both modes, slow and fast, and the boundary slack table |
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
