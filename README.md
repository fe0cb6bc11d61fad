# Bargello-FAB

Bargello-FAB is the cell switch fabric of an 8x100GbE aggregation switch: eight 128-bit
ingress cell streams switched over four planes to eight egress streams, in order within
each flow. Four identical hardened tiles (`bargello_tile`, two ports each, eight register
file macros) sit around a central spine that holds the four 8x8 plane crossbars, the
matcher, the count FIFOs and the register port. The design is ASAP7 at 1.0 GHz and is signed
off at two levels, `bargello_tile` and `bargello_fab`.

![Routed top](runs/bargello_fab_routed_fab-10.png)

The picture is the routed top of run fab-10 (flow of commit 3e8db9e, ECO stage of commit
52af938), M2 to M7 over the four tiles. The routed tile of run tile-09
(commit 83e9859) is in `runs/bargello_tile_routed_tile-09.png`.

## Targets and results

The tile is signed off: the full `signoff run` of tile-09 (commit 83e9859) printed
`SIGNOFF PASS bargello_tile`. The top is not signed off. Run fab-10 is the first routed
top, with GDS, `make fab-checks` passing, flat timing and a full `signoff run` whose
failures are listed below and in `signoff/pending`. Figures that rest on the register
files' typical-only Liberty are estimates. Runs are named in `runs/runs.rst`, and the
figures below are from the commits named there (tile-09 ran the flow of commit 83e9859,
fab-10 that of commit 3e8db9e with the ECO stage of commit 52af938).

| Target (specification) | Measured | Source |
|---|---|---|
| 1.0 GHz at SS, setup | tile +3.2 ps (sign-off, extracted); top +9.0 ps (sign-off, on the tile's views); flat +2.7 ps | tile-09, fab-10 |
| Hold at FF | tile +8.6 ps (sign-off); top +0.4 ps (sign-off, on the tile's views); flat -16.8 ps, at `scan_in` into two spine chains and at the stations that capture `link_out` (-13.4 ps) | tile-09, fab-10 |
| Throughput at 90% load, at least 709.6 Gb/s | 716.9 Gb/s | bench `test=workload` |
| No ingress stall at 90% load | 0 stall cycles (bench, fixed spacing); reference model 0 at fixed spacing, 63 in 4,000,000 port cycles at random spacing | bench, `runs/r1_reference_model.rst` |
| Full stripe into an empty fabric within 68 cycles | 44 cycles (worst of 16 phases) | bench `test=latency` |
| Insertion delay at most 600 ps from the corner pin | 543 ps latest at SS across tiles and spine (`make check-fab`, final) | fab-10 |
| Skew at most 100 ps across tiles and spine | 83.7 ps at SS (`make check-fab`, final); tile alone 56.7 ps | fab-10, tile-09 |
| SLVT at most 32% of cells at each level | tile 19.5%; top 30.0% of its own cells after the Vt recovery stage | tile-09, fab-10 |
| Static IR drop, tile share 0.6% | 0.454% VDD, 0.305% VSS (sign-off) | tile-09 |
| Static IR drop, top share 2.4% | not computed: sign-off's power and IR checks stop on the locked `power.macro_mw` entry for a macro that sits only inside the tiles | fab-10 |
| Plane link, two cycles tile register to tile register | two cycles by construction (station register in the spine) | RTL, bench latency |
| Cells, estimate 98,000 placed | tile 31,997 placed (four copies 127,988) and top 33,647 of its own (without taps and fill), about 161,600 | tile-09, fab-10 |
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
- Tile signed off (tile-09): routed with no router marker, GDS, LEF and Liberty written one
  corner a session; `make tile-checks` passes (scan shift through all chains, four-state
  reset simulation, SLVT share, insertion delay and skew).
- Top routed with no router marker, GDS written (fab-10); clock tree within the 600 ps and
  100 ps targets, SLVT share 30.0%, scan shift through all twenty chains and the
  four-state reset simulation pass (`make fab-checks`); sign-off's timing, equivalence,
  LVS, DRC, routing and levels checks pass on it, and its figures are recorded in
  `runs/signoff.csv`. `.ci/run` passed on a clean clone of commit 52af938 with an empty
  HOME in 14 min 54 s.

Open (in `signoff/pending`):

- Top slew: 248 pins over 320 ps at SS on 77 long spine nets (fab-10); no repair has run on
  the routed top yet.
- Top power and static IR drop: the locked limits name `fakeregfile_128x64` in
  `power.macro_mw`, a macro that exists only inside the tiles, and sign-off stops on it;
  the IR sum of both levels (`scripts/ir_sum.py`) waits for it.
- Flat timing on extracted parasitics (`make fab-flat`) fails hold by up to 48.4 ps on
  `scan_in` budget paths and 13.4 ps at the stations that capture `link_out`; the boundary
  slack table is in `runs/fab-10.rst` and is the input to the rebudget.
- The top's DRC passed on the 135 of 675 windows that sign-off drew; the other windows
  were not checked in that run.
- Two tile mutants that no legal input reveals (`doc/bench.rst`, section 5).
- Ingress stalls with random arrival spacing in the reference model (not a sign-off
  figure, kept as an open item of the specification).
- The placed cell count is about 161,600 against the plan's estimate of 98,000; the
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
| `make fab-checks` | The top's own scripts: insertion delay, skew and SLVT share across tiles and spine, scan shift through all twenty chains, four-state reset simulation |
| `make -j4 fab-flat` | Flat timing of both levels, both modes, slow and fast, on sign-off's netlists and extraction, and the boundary slack table |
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
