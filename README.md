# Bargello-FAB

Bargello-FAB is the cell switch fabric of an 8x100GbE aggregation switch: eight 128-bit
ingress cell streams switched over four planes to eight egress streams, in order within
each flow. Four identical hardened tiles (`bargello_tile`, two ports each, eight register
file macros) sit around a central spine that holds the four 8x8 plane crossbars, the
matcher, the count FIFOs and the register port. The design is ASAP7 at 1.0 GHz and is signed
off at two levels, `bargello_tile` and `bargello_fab`.

![Routed top](runs/bargello_fab_routed_fab-23.png)

The picture is the routed top of run fab-23 (`runs/fab-23.rst`, flow of commit a44b80f),
M2 to M7 over the four tiles. The routed tile of run tile-14 is in
`runs/bargello_tile_routed_tile-14.png`; tile-15, of the release run below, repeats it
figure for figure.

## Targets and results

Release run 4 (`runs/release-4.rst`) is one `make signoff` of a clean clone of commit
c55eeb3 with an empty build folder, started 2026-12-23 05:53 UTC. The tile's figures below
come from it.
The tile signed off in it (tile-15). Its top (fab-20) did not: the ECO stage's router ended
with 9,293 markers in the spine, and its sign-off run ends SIGNOFF FAIL on `electrical` alone (two slew pins within 4.5 ps of
the limit, and `scan_out[17]` without a port buffer): 28 checks pass, with setup +17.6 ps,
hold +2.3 ps, 367.8 mW; `make fab-checks` passes (skew 88.5 ps at SS, insertion 498.2 ps,
SLVT 30.0%, scan shift through all twenty chains, reset, IR sum 2.360% / 2.008%), and flat
timing passes in every run, with +1.7 ps of setup at the top at SS. `make signoff` took
6 h 16 min and reported `signoff-fab` as its only failed step. The top's figures below are those of fab-23 (`runs/fab-23.rst`,
2026-12-24): the top rebuilt from its tree stage on the flow of commit a44b80f, on
tile-17's files (tile-15's figures), `SIGNOFF PASS bargello_fab` (29 passed), with
`make check-fab` and `make fab-flat` passing. It is not a release run: its slew pass and Vt
recovery were run by hand with the stage's own commands, and the tile was not rebuilt on
the ECO changes of 736b244 to a44b80f, which its settings do not reach.
Runs are listed in `runs/runs.rst`, and each record names its commit. Figures that rest on
the register files' typical-only Liberty are estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| 1.0 GHz at SS, setup | tile +26.1 ps (sign-off, extracted); top +18.2 ps; flat +16.0 ps at the top, +26.1 ps in the tile (fab-23 on tile-17) | tile-15, fab-23 |
| Hold at FF | tile +12.3 ps (sign-off); top +5.9 ps, flat +5.9 ps at the top and +11.3 ps in the tile (fab-23) | tile-15, fab-23 |
| Throughput at 90% load, at least 709.6 Gb/s | 716.9 Gb/s | bench `test=workload` (tile-15 sign-off) |
| No ingress stall at 90% load | 0 stall cycles (bench, fixed spacing); reference model 0 at fixed spacing, 63 in 4,000,000 port cycles at random spacing | bench, `runs/r1_reference_model.rst` |
| Full stripe into an empty fabric within 68 cycles | 44 cycles (worst of 16 phases) | bench `test=latency` |
| Insertion delay at most 600 ps from the corner pin | 502.5 ps latest at SS (`make check-fab`) | fab-23 |
| Skew at most 100 ps across tiles and spine | 90.4 ps at SS, 60.0 ps at FF (fab-23); tile alone 46.8 ps at SS, 39.1 ps at FF, within its own 60 ps share | fab-23, tile-15 |
| SLVT at most 32% of cells at each level | tile 19.4%; top 30.0% of its own cells | tile-15, fab-23 |
| Slew, capacitance, fanout | pass at both levels (sign-off) | tile-15, fab-23 |
| Static IR drop, tile share 0.6% | 0.365% VDD, 0.305% VSS (sign-off) | tile-15 |
| Static IR drop, top share 2.4% | 1.995% VDD, 1.702% VSS (sign-off); sum of both levels 2.360% and 2.007% (limit 3%) | fab-23 |
| Plane link, two cycles tile register to tile register | two cycles by construction (station register in the spine) | RTL, bench latency |
| Cells, estimate 98,000 placed | tile 31,983 placed (four copies 127,932); top 34,950 of its own (without taps and fill) | tile-15, fab-23 |
| Coverage, 90% of lines and branches | tile 100% / 96.9%, top 99.7% / 99.6% | sign-off `coverage` |
| Mutants | tile 29 of 30 (control 19 of 20) with its unit benches, 26 of 30 with the main bench alone; top 29 of 30 (control 19 of 20); the survivors are listed in `doc/bench.rst` | sign-off `mutants` |

## Release

Release 1.0 is not declared: both levels are signed off on the current flow (tile-15 to
tile-17, fab-23), but not yet in one release run. Its bar
is one release run in which both levels print SIGNOFF PASS, the own checks and flat timing
pass, and `signoff run --release` passes at each level with nothing open. In release run 4
the tile meets it (tile-15, `signoff run --release` PASS) and the top (fab-20) does not;
the top's `signoff run --release`, DRC draws and views were not run on it. Release runs 1 and 2 signed both levels off with the tile's own skew share open;
release run 3's top failed sign-off (fab-18), and the run of its revised ECO stage (fab-19)
was lost with the machine it ran on.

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
- Tile signed off on the second budget in release run 4 (tile-15, commit c55eeb3):
  `SIGNOFF PASS bargello_tile` in the full run and in `signoff run --release`; routed with
  no router marker; `make tile-checks` passes scan shift, the four-state reset simulation,
  the SLVT share, insertion delay and the tile's own skew share (46.8 ps at SS against
  60 ps, closed by the gated-branch trim of the tree stage at the third attempt,
  `runs/release-3.rst`). `signoff/pending` is empty.
- Tile hand-off views of tile-15 built with `make` (GDS, LEF, netlist, Liberty and SPEF at
  three corners, SDC by mode and corner, both budgets), every hand-off SDC within 0.05 ps
  of sign-off's worst port slacks.
- Top signed off on the current flow: fab-23 (commit a44b80f, on tile-17), `SIGNOFF PASS
  bargello_fab` with setup +18.2 ps at SS, hold +5.9 ps at FF and 367.8 mW; `make check-fab`,
  `make fab-ir-sum` and `make fab-flat` (every level, mode and corner) pass
  (`runs/fab-23.rst`). The top's scan shift (27,181 bits on all twenty chains) and
  four-state reset simulations pass on its netlist.

Open:

- How the top came back to sign-off on the current tile (closed by fab-23 above; kept
  here because the release run is still open). Fab-20 (release run 4) failed
  sign-off on `electrical` alone (two slew pins at 324.5 and 320.8 ps against 320 ps, and
  `scan_out[17]` without a port buffer), and its ECO router ended with 9,293 markers after
  a `DRT-1231` retry in the same session (`runs/release-4.rst`). The causes are fixed in
  commits f545277, 34dc382 and c4673e0 (`runs/fab-21.rst`): the top's tree stage buffers
  its own chain ports as the tile's does, the ECO stage watches slew at 304 ps and the Vt
  recovery keeps SLVT where a cell's input net is slow, and a router stopped by a pin
  without an access point runs again in a fresh session from the database written before
  its first call. Fab-21, the top rebuilt from its tree stage with these fixes, routed
  with no violation (setup +7.6 ps, hold +0.4 ps); its ECO router stopped on
  `DRT-1231` at a pin whose neighbourhood the ECO had not changed, and the fresh-session
  retry then routed to 0 markers. After the ECO and Vt recovery (SLVT 30.0%) setup is
  +21.4 ps at SS, but hold at FF is -0.4 ps on the flow's extraction, since the ECO's hold
  repair had no margin before its reroute; commit a84a93b gives the top's ECO a 5 ps hold
  margin. Fab-21's sign-off run (on the flow of c4673e0) failed `electrical` alone: two
  far-group buffer inputs at 491 and 407 ps against 320 ps; the port-buffer item passed.
  Commit 0e8e48d adds a second ECO pass at the top (`flow/scripts/eco_slew.tcl`) that
  reads the ECO's own extraction and repairs every net with a load over the 304 ps watch,
  and the Vt recovery now stops on any pin over 320 ps (`runs/fab-22.rst`). Fab-22, both
  levels rebuilt from synthesis on that flow, routed as fab-21, but its ECO router stayed
  at four markers from its 31st to its 45th iteration and the run was stopped as not
  converging. Fab-23 (`runs/fab-23.rst`) places the far-group buffers as `BUFx2`
  (commit 93e1cbb), so the ECO no longer resizes them: it routed with no violation (setup
  +5.3 ps, hold -3.1 ps at one endpoint), and the ECO's first pass rerouted 77 nets
  instead of 1,616, converged in four router iterations and read setup +23.9 ps at SS,
  hold +5.9 ps at FF and no pin over 320 ps. Its slew pass found a far-load split whose
  buffer drove 146 um to a tile pin; the split had taken the tile pin at the tile's origin
  (fixed in commit 736b244). In both attempts of the slew pass, on two and then four
  rerouted nets, the router's first iterations kept about 84 markers, most of them M1 and
  M2 spacing (22 and 61 in the second); the first attempt stayed at 84 for three
  iterations and was stopped. Commit fb8b7a8 makes the pass try a faster Vt twin of the driver
  first (no wire moves) and route nothing when every repair is such a swap: the two tile
  scan inputs at 315.1 and 305.6 ps read 267.4 and 266.2 ps with their port buffers at
  LVT. Its first sign-off run failed on four open nets, the swapped buffers' own: the
  global router's incremental window had taken their wires off at its end. Commit a44b80f
  swaps before the window and stops the pass if a net has lost its wire; the second
  sign-off run passed. Why the router keeps about 84 markers on the first pass's database
  is not known (open).
- Open for release 1.0 (issue 10): `signoff run --release` on the top, `make
  fab-drc-seeds`, the top's hand-off views and the clean `make signoff` release run have
  not been run on fab-23. A clean run of the committed flow runs the top's ECO stage whole
  (first pass, slew pass, Vt recovery) by `make`, which fab-23 did not do in one piece.
- Tile-16 (commit c4673e0) is tile-15 byte for byte (databases, netlist, LEF, Liberty;
  the GDS differs in its header dates only) and repeats its SIGNOFF PASS and its own
  checks. Tile-17, rebuilt from synthesis on the flow of 0e8e48d, signs off again with
  every recorded figure unchanged and passes `make tile-checks`.
- On fab-17 the five
  DRC draws checked 258 of the 675 windows with no marker, and 417 stayed unchecked.
- The ECO stage's `set_dont_touch` of split nets named them wrongly in fab-20 (`STA-0361`);
  fab-21's ECO stage, with the fix, split 21 nets without that warning.
- The top's ECO router can stop on `DRT-1231` at a pin that pin access had served
  (fab-10, fab-20, fab-21; the OpenROAD project's issue 6344 describes the same): a fault
  of the router, which the stage meets by routing again in a fresh session. In fab-22 it
  did not stop but kept four markers for 15 iterations.
- `flow/scripts/eco_slew.tcl` repeats the legalization and reroute block of
  `flow/scripts/eco.tcl`. Moving it into `flow/scripts/eco_route.tcl` changes the tile's
  ECO inputs and reruns its ECO, so it waits for the next run of both levels.
- Commit 736b244 changes `flow/scripts/eco.tcl`, an input of the tile's ECO stage, in
  code that the tile's settings do not reach (no split distance). Fab-23 ran on tile-17's
  files held as they were (`make -o`); the tile has not been rebuilt or signed off on that
  commit.
- Two tile mutants that no legal input reveals (`doc/bench.rst`, section 5).
- Ingress stalls with random arrival spacing in the reference model (not a sign-off
  figure, kept as an open item of the specification).
- The placed cell count is about 162,000 against the plan's estimate of 98,000.

## Building and testing

The tools needed are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, g++ and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The Murphi models need Debian's
`rumur` (`apt-get install rumur`), which CI does not install. The limits in
`signoff/*.limits.toml` are locked, and the sign-off `lock` check in `make ci` compares
them with the locked copy kept beside the checkout (`signoff help lock`).

The test command is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the unit
benches, the tile flow through global placement with its gate (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the floorplan and
scan check of the placed tile, the top's synthesis and `signoff run --early` on each level,
and the reference model's self-test. `.ci/run` installs make, g++, Python and util-linux
from the distribution, stops if `signoff`, Yosys, OpenROAD, OpenSTA, Icarus Verilog,
Verilator or the ASAP7 platform is missing, and runs `make -j3 ci`. CI passed in 922 s on
the landing of commit 304230c.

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
`make signoff CPUS_bargello_tile=0-3 THREADS_bargello_tile=4 CPUS_bargello_fab=0-3 THREADS_bargello_fab=4 SIGNOFF_SIDE_CPUS=0-3`.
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
| `doc/` | Specification (`spec.rst`), interface, integration notes for the chip team (`integration.rst`), testbench, design review, reference model and Murphi models |
| `runs/` | Run table, run records, sign-off figures of record (`signoff.csv`) and pictures |
| `.ci/` | `run`, the CI entry point, which installs make, g++ and Python, checks for the EDA tools and runs `make -j3 ci` |
