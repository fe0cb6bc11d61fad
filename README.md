# Bargello-FAB

Bargello-FAB is the cell switch fabric of an 8x100GbE aggregation switch: eight 128-bit
ingress cell streams switched over four planes to eight egress streams, in order within
each flow. Four identical hardened tiles (`bargello_tile`, two ports each, eight register
file macros) sit around a central spine that holds the four 8x8 plane crossbars, the
matcher, the count FIFOs and the register port. The design is ASAP7 at 1.0 GHz and is signed
off at two levels, `bargello_tile` and `bargello_fab`.

![Routed top](runs/bargello_fab_routed_fab-10.png)

The picture is the routed top of run fab-10 (flow of commit 3e8db9e, ECO stage of commit
52af938), M2 to M7 over the four tiles. The routed tile of run tile-10 (commit 604cc76,
views of commit 11ea3b2) is in `runs/bargello_tile_routed_tile-10.png`.

## Targets and results

The tile is signed off on the second port budget: the full `signoff run` of tile-10
printed `SIGNOFF PASS bargello_tile`. The top is not signed off. Its last full sign-off run
is fab-10's, on the first budget; run fab-11 builds the top on tile-10's views with the
fixes that fab-10's sign-off and flat timing called for (`runs/fab-11.rst`). It met
timing at global route with no overflow, and its detailed routing was stopped with a few
markers left, so the top's figures below are fab-10's unless a line names fab-11. Figures that rest on the register files' typical-only Liberty
are estimates. Runs and their commits are named in `runs/runs.rst`.

| Target (specification) | Measured | Source |
|---|---|---|
| 1.0 GHz at SS, setup | tile +10.7 ps (sign-off, extracted); top +9.0 ps (sign-off, on the tile's views); flat +2.7 ps | tile-10, fab-10 |
| Hold at FF | tile +10.2 ps (sign-off); top +0.4 ps (sign-off, on the tile's views); flat -16.8 ps | tile-10, fab-10 |
| Throughput at 90% load, at least 709.6 Gb/s | 716.9 Gb/s | bench `test=workload` |
| No ingress stall at 90% load | 0 stall cycles (bench, fixed spacing); reference model 0 at fixed spacing, 63 in 4,000,000 port cycles at random spacing | bench, `runs/r1_reference_model.rst` |
| Full stripe into an empty fabric within 68 cycles | 44 cycles (worst of 16 phases) | bench `test=latency` |
| Insertion delay at most 600 ps from the corner pin | 543 ps latest at SS (`make check-fab`, final); fab-11 514 ps after the tree | fab-10, fab-11 |
| Skew at most 100 ps across tiles and spine | 83.7 ps at SS (`make check-fab`, final); fab-11 75.4 ps after the tree; tile alone 62.9 ps | fab-10, fab-11, tile-10 |
| SLVT at most 32% of cells at each level | tile 19.6%; top 30.0% of its own cells after the Vt recovery stage | tile-10, fab-10 |
| Static IR drop, tile share 0.6% | 0.365% VDD, 0.305% VSS (sign-off) | tile-10 |
| Static IR drop, top share 2.4% | 5.89% VDD, 5.42% VSS (sign-off); 1.99% VDD with fab-11's grid rebuilt on that layout | fab-10 |
| Plane link, two cycles tile register to tile register | two cycles by construction (station register in the spine) | RTL, bench latency |
| Cells, estimate 98,000 placed | tile 31,761 placed (four copies 127,044) and top 33,647 of its own (without taps and fill) | tile-10, fab-10 |
| Coverage, 90% of lines and branches | tile 100% / 96.9%, top 99.7% / 99.6% | sign-off `coverage` |
| Mutants | tile 29 of 30 (control 19 of 20) with its unit benches, 26 of 30 with the main bench alone; top 29 of 30 (control 19 of 20); the survivors are listed in `doc/bench.rst` | sign-off `mutants` |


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
- The second tile budget, derived from fab-10's boundary slack table
  (`doc/spec.rst`, section 10; `runs/budget-2.rst`). Both versions are in
  `constraints/bargello_tile/`, and the flow, sign-off and flat timing read the second.
- Tile signed off on the second budget (tile-10): routed with no router marker, GDS, LEF
  and Liberty written one corner a session; `make tile-checks` passes scan shift, the
  four-state reset simulation, the SLVT share and insertion delay.
- CI: `.ci/run` passed on a clean clone of commit 2143887 with an empty HOME in
  14 min 0 s.
- Hand-off views: `make views` writes GDS, LEF, Liberty, netlist, SPEF and an SDC whose
  port delays are numbers, checked against sign-off's constraints to 1 ps
  (`doc/integration.rst`, section 8). The tile's SDCs were written and checked on tile-10.

Open (in `signoff/pending`):

- The top on the second budget: fab-11's detailed routing was stopped by hand during its
  thirteenth pass, at 4 markers and falling, and its routing was lost; the ECO stage,
  sign-off run, own checks and flat run of a top on the second budget are still to come.
- Top slew: 248 pins over 320 ps at SS on 77 spine nets (fab-10). Fab-11 moves the fanout
  buffers to the median of their loads and repairs on layer RC fitted to the extraction.
- Top static IR drop 5.89% (fab-10) against 2.4%, and so the sum of both levels per rail
  (`make fab-ir-sum`); fab-11 carries a denser M7 to M9 mesh that read 1.99% on the same
  layout.
- Flat timing (`make fab-flat`) fails hold on fab-10 by up to 48.4 ps, from the 62 ps
  offset between the tiles' and the spine's clock and the tile views' late early arcs;
  fab-11 balances the clock and derates the views for hold.
- The tile's own skew share: 62.9 ps at SS against 60 ps (`make tile-checks`); the
  specification's 100 ps across tiles and spine is judged at the top.
- The top's DRC passed on the 135 of 675 windows that sign-off drew for fab-10; the other
  windows were not checked.
- Two tile mutants that no legal input reveals (`doc/bench.rst`, section 5).
- Ingress stalls with random arrival spacing in the reference model (not a sign-off
  figure, kept as an open item of the specification).
- The placed cell count is about 160,700 against the plan's estimate of 98,000; the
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
| `make signoff-fab` | The full sign-off run of the top |
| `make fab-checks` | The top's own scripts: insertion delay, skew and SLVT share across tiles and spine, scan shift through all twenty chains, four-state reset simulation, static drop of both levels per rail |
| `make -j4 fab-flat` | Flat timing of both levels, both modes, slow and fast, on sign-off's netlists and extraction, and the boundary slack table |
| `make views` | Hand-off views of both levels into `build/views/`, after both sign-off runs |
| `make signoff` | Every level from the committed files to GDS, its sign-off run and the own checks, in order; it reports each failed step |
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
