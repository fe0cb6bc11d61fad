# Bargello-FAB

Bargello-FAB is the cell switch fabric of an 8x100GbE aggregation switch: eight 128-bit
ingress cell streams switched over four planes to eight egress streams, in order within
each flow. Four identical hardened tiles (`bargello_tile`, two ports each, eight register
file macros) sit around a central spine that holds the four 8x8 plane crossbars, the
matcher, the count FIFOs and the register port. The design is ASAP7 at 1.0 GHz and is signed
off at two levels, `bargello_tile` and `bargello_fab`.

![Routed top](runs/bargello_fab_routed_fab-17.png)

The picture is the routed top of run fab-17 (`runs/release-2.rst`, flow of commit b2a7533),
M2 to M7 over the four tiles. The routed tile of run tile-10 is in
`runs/bargello_tile_routed_tile-10.png`; tile-11 and tile-12 repeat it figure for figure.

## Targets and results

Both levels print SIGNOFF PASS in a full `signoff run` on the second port budget: the tile in
run tile-12 and the top in run fab-17, built on one machine from an empty build folder
(`runs/release-2.rst`). The top's own checks pass, and flat timing of both levels passes in
all four tile contexts, both modes, slow and fast. One of the project's own items stays
open: the tile's own share of the skew budget is 62.9 ps against 60 ps, while the
specification's skew across tiles and spine passes at 92.0 ps. Figures that rest on the
register files' typical-only Liberty are estimates. Runs are listed in `runs/runs.rst`,
and each record names its commit.

| Target (specification) | Measured | Source |
|---|---|---|
| 1.0 GHz at SS, setup | tile +10.7 ps, top +22.3 ps (sign-off, extracted); flat +7.6 ps at the top, +11.7 ps in the tile, tile ports +15.2 ps or more | tile-12, fab-17 |
| Hold at FF | tile +10.2 ps, top +1.7 ps (sign-off); flat +1.7 ps | tile-12, fab-17 |
| Throughput at 90% load, at least 709.6 Gb/s | 716.9 Gb/s | bench `test=workload` |
| No ingress stall at 90% load | 0 stall cycles (bench, fixed spacing); reference model 0 at fixed spacing, 63 in 4,000,000 port cycles at random spacing | bench, `runs/r1_reference_model.rst` |
| Full stripe into an empty fabric within 68 cycles | 44 cycles (worst of 16 phases) | bench `test=latency` |
| Insertion delay at most 600 ps from the corner pin | 506.0 ps latest at SS (`make check-fab`) | fab-17 |
| Skew at most 100 ps across tiles and spine | 92.0 ps at SS, 60.6 ps at FF; tile alone 62.9 ps against its own 60 ps share | fab-17, tile-12 |
| SLVT at most 32% of cells at each level | tile 19.6%; top 30.0% of its own cells | tile-12, fab-17 |
| Slew, capacitance, fanout | pass at both levels (sign-off) | tile-12, fab-17 |
| Static IR drop, tile share 0.6% | 0.365% VDD, 0.305% VSS (sign-off) | tile-12 |
| Static IR drop, top share 2.4% | 2.044% VDD, 2.167% VSS (sign-off); sum of both levels 2.409% and 2.473% (limit 3%) | fab-17 |
| Plane link, two cycles tile register to tile register | two cycles by construction (station register in the spine) | RTL, bench latency |
| Cells, estimate 98,000 placed | tile 31,761 placed (four copies 127,044) and top 34,996 of its own (without taps and fill) | tile-12, fab-17 |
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
- Tile signed off on the second budget (tile-10, tile-11, and tile-12 in the second release
  run): routed with no router marker, GDS, LEF and Liberty written one corner a session;
  `make tile-checks` passes scan shift, the four-state reset simulation, the SLVT share and
  insertion delay.
- Top signed off on the second budget (fab-17, `runs/release-2.rst`): `SIGNOFF PASS
  bargello_fab`, with setup, hold, slew, IR drop, LVS and DRC (sign-off's 135 windows);
  `make fab-checks` passes insertion delay, skew, SLVT share, scan shift through all twenty
  chains, the four-state reset simulation and the IR sum of both levels.
- Flat timing of both levels on fab-17, on sign-off's netlists and extraction: every run
  passes, the tile's four instances in both modes, slow and fast; the boundary slack tables
  of both budgets are in `runs/fab-10.rst`, `runs/release-1.rst` and `runs/release-2.rst`.
- Hand-off views: `make views` writes GDS, LEF, Liberty, netlist, SPEF and an SDC whose
  port delays are numbers, checked against sign-off's constraints to 1 ps
  (`doc/integration.rst`, section 8), built on tile-12 and fab-17.

Open:

- The tile's own skew share: 62.9 ps at SS against 60 ps (`signoff/pending`); the
  specification's 100 ps across tiles and spine passes at the top (92.0 ps).
- DRC coverage of the top: sign-off's draw and the four of `make fab-drc-seeds` passed on
  fab-17 with no marker, but they overlap and together checked 258 of the 675 windows;
  417 windows stay unchecked (`runs/release-2.rst`).
- Release 1.0 is not declared and `signoff run --release` was not run while an item stays
  open.
- Two tile mutants that no legal input reveals (`doc/bench.rst`, section 5).
- Ingress stalls with random arrival spacing in the reference model (not a sign-off
  figure, kept as an open item of the specification).
- The placed cell count is about 162,000 against the plan's estimate of 98,000.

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
`.ci/run` installs make, g++ and Python from the distribution and runs `make -j3 ci`; the
other tools must already be installed. It passed on a clean clone of commit c55eeb3 with an
empty HOME in 17 min 41 s (`make -j3 ci`, pinned to cores 8 to 14 with three threads a level)
beside the release run's tile flow.

| Target | What it builds |
|---|---|
| `make tile`, `make fab` | One level through placement under `build/flow/LEVEL/`; `make fab` first builds the routed tile and its views |
| `make ci` | The checks above |
| `make unit` | The unit benches of the tile, egress and spine units (52 runs; part of `make ci`) |
| `make tile-checks` | The tile's own scripts: targets, scan shift, four-state reset simulation |
| `make signoff-tile` | The full sign-off run of the tile |
| `make tile-views fab-gds` | Routed tile with its views, then the top to GDS |
| `make signoff-fab` | The full sign-off run of the top |
| `make fab-checks` | The top's own scripts: insertion delay, skew and SLVT share across tiles and spine, scan shift through all twenty chains, four-state reset simulation, static drop of both levels per rail |
| `make -j4 fab-flat` | Flat timing of both levels, both modes, slow and fast, on sign-off's netlists and extraction, and the boundary slack table |
| `make fab-drc-seeds` | Four more draws of the top's DRC windows, each in its own folder, and the windows they checked together |
| `make views` | Hand-off views of both levels into `build/views/`, after both sign-off runs |
| `make signoff` | Every level from the committed files to GDS, its sign-off run and the own checks, in order; it reports each failed step |
| `make model` | The Murphi models (outside CI) |
| `make -C model/refmodel r1` | The reference model's buffer study |
| `make help` | Every target, with one line each |

The flow pins each level to its own cores and thread count so that runs repeat exactly:
the tile runs 8 threads on cores 0 to 7 and the top 12 threads on cores 0 to 11, and the
tile's sign-off run inside `make signoff` goes to cores 12 to 14. On a machine with fewer
cores, set them on the command line, for example
`make fab CPUS_bargello_tile=0-3 THREADS_bargello_tile=4 CPUS_bargello_fab=0-3 THREADS_bargello_fab=4 SIGNOFF_SIDE_CPUS=0-3`.
A different thread count can give a different placement and route, so figures are those
of the pinned counts. Build results go to `build/`, which may be a link to a folder
outside the checkout.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the register file models |
| `tb/` | Self-checking top-level testbench |
| `tests/unit/` | Unit benches of the RTL units |
| `designs/` | The sign-off command's design descriptions (files, top, clocks) of each level |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, and the settings of each level |
| `scripts/` | The project's own checks |
| `model/` | Reference model (C++) and Murphi models |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, models |
| `runs/` | Run table, run records, sign-off figures of record (`signoff.csv`) and pictures |
| `.ci/` | `run`, the CI entry point, which installs what it needs and runs `make -j3 ci` |
