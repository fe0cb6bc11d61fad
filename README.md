# Bargello-FAB

Bargello-FAB is the cell switch fabric of an 8x100GbE aggregation switch: eight 128-bit
ingress cell streams switched over four planes to eight egress streams, in order within
each flow. Four identical hardened tiles (`bargello_tile`, two ports each, eight register
file macros) sit around a central spine that holds the four 8x8 plane crossbars, the
matcher, the count FIFOs and the register port. The design is ASAP7 at 1.0 GHz and is signed
off at two levels, `bargello_tile` and `bargello_fab`. Chip integration starts from the
integration notes (`doc/integration.rst`) and the hand-off views that `make views` builds.

![Routed top](runs/bargello_fab_routed_fab-25.png)

The picture is the routed top of run fab-25 (`runs/fab-25.rst`, commit 2231d2e), M2 to M7
over the four tiles of run tile-19. The routed tile is in
`runs/bargello_tile_routed_tile-19.png`. Fab-25 holds the matcher before the urgent aged
requests of commit e431be2, and no top of the current RTL has a final layout (see Status).

## Targets and results

The figures below are those of tile-19 (`runs/tile-19.rst`) and fab-25 (`runs/fab-25.rst`),
the layouts of the repaired RTL after release 1.0, built by `make` from commit 2231d2e and
signed off with `signoff run` and the project's own checks at each level. They are not a
clean-clone `make signoff` run (see Status). The tile's RTL is unchanged since, so tile-19
is the tile of the current RTL. Fab-25's matcher predates commit e431be2 (urgent aged
requests, design review R17), and the top of the current RTL has no final layout yet:
its figures below are the old top's, except where a row names the current commit. Runs are listed in `runs/runs.rst`, and each
record names its commit. Figures that rest on the register files' typical-only Liberty are
estimates.

The targets of the specification and the measured figures are listed below.

| Target (specification) | Measured | Source |
|---|---|---|
| 1.0 GHz at SS, setup | tile +30.1 ps (sign-off, extracted); top +19.5 ps; flat +11.0 ps at the top, +30.1 ps in the tile | tile-19, fab-25 |
| Hold at FF | tile +7.8 ps; top +4.6 ps; flat +4.6 ps at the top and +7.8 ps in the tile | tile-19, fab-25 |
| Throughput at 90% load, at least 709.6 Gb/s | 716.8 Gb/s (716.9 before the repairs), also on the RTL of 7ac9c38 | sign-off bench `test=workload` |
| No ingress stall at 90% load | 0 stall cycles (bench, fixed spacing, also on 7ac9c38); reference model 0 at fixed spacing, 55 in 4,000,000 port cycles at random spacing, with and without urgent aged requests | sign-off bench, `runs/r3_urgent_aged.rst` |
| Full stripe into an empty fabric within 68 cycles | 44 cycles (worst of 16 phases), also on 7ac9c38 | sign-off bench `test=latency` |
| `fab_ready` within 12 cycles of reset | 7 rising edges after `rst_n` rises, every reset of the bench, also on 7ac9c38 | sign-off bench `test=reset` |
| An aged head stripe is matched within a bounded number of slots in which its output is not masked | within 128 slots and 64 further unmasked slots of the start of its wait (specification, section 3); lone cells behind outputs masked in two slots of every 64 leave after 1,429 and 1,117 cycles against bounds of 2,549 and 2,237 | sign-off bench `test=aging`, reference model self-test |
| Insertion delay at most 600 ps from the corner pin | 515.6 ps latest at SS, 330.0 ps at FF (`make check-fab`) | fab-25 |
| Skew at most 100 ps across tiles and spine | 84.8 ps at SS, 69.9 ps at FF; tile alone 52.3 ps at SS, 41.3 ps at FF, within its own 60 ps share | fab-25, tile-19 |
| SLVT at most 32% of cells at each level | tile 19.4%; top 30.0% of its own cells | tile-19, fab-25 |
| Slew, capacitance, fanout | pass at both levels (sign-off) | tile-19, fab-25 |
| Static IR drop, tile share 0.6% | 0.365% VDD (sign-off) | tile-19 |
| Static IR drop, top share 2.4% | 1.993% VDD, 1.701% VSS (sign-off); sum of both levels 2.358% and 2.007% (limit 3%) | fab-25 |
| Plane link, two cycles tile register to tile register | two cycles by construction (station register in the spine) | RTL, bench latency |
| Outlines fixed at RTL freeze | tile 94.608 um x 117.720 um, die 264.384 um x 248.400 um, compared exactly by the floorplan checks | tile-19, fab-25 |
| `scan_en` in shift mode, 3,000 ps from the port | tile 981.8 ps at SS, 525.3 ps at FF; top 1,963.7 ps at SS and 1,108.8 ps at FF from the top's port into the tiles | `make tile-scan-en`, `make fab-scan-en` |
| Cells, estimate 98,000 placed | tile 31,896 placed (four copies 127,584); top 35,196 of its own (without taps and fill) | tile-19, fab-25 |
| Coverage, 90% of lines and branches | tile 100% / 96.9%, top 100% / 97.1% on the RTL of 7ac9c38 | sign-off `coverage` (`--only`) |
| Mutants | on the RTL of 7ac9c38 with the bench of 59a04ff: tile 29 of 30 (control 19 of 20), top 30 of 30 (control 20 of 20). The urgent trials of 5a42797 catch the two top survivors of the first draw on e431be2 (age-matrix bits). Survivors are in `doc/bench.rst` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |

## Release

Release 1.0 is commit 304230c, declared on 2026-12-24. Release run 5 built it from a clean
clone with an empty build folder, and every step of `make signoff` passed
(`runs/release-5.rst`). `signoff run --release` then printed `SIGNOFF PASS bargello_tile`
(29 passed) on tile-18 and `SIGNOFF PASS bargello_fab` (30 passed) on fab-24, the layouts
of that run.

Release 1.0 carries four RTL faults that later commits mend: a raised `TIMEOUT` aged a
head stripe against the old value for one cycle, a reset that no clock edge sampled (or one
with `clk` stopped) left the spine one edge ahead of the tiles' reset, the match's one
rotation let some sets of aged flows starve (design review R13 and R14), and an egress peer
that masks an output in the one slot of 64 that the rotation gives an aged flow kept that
flow waiting for ever (R17). The fixes, their testbench runs and the layouts tile-19 and
fab-25 are not a release.

Earlier release runs: release runs 1 and 2 signed both levels off with the tile's own skew
share open; release run 3's top failed sign-off (fab-18), and the run of its revised ECO
stage (fab-19) was lost with the machine it ran on; release run 4's tile passed
(tile-15) and its top (fab-20) failed sign-off on `electrical` alone after an ECO router
that ended with 9,293 markers (`runs/release-4.rst`).

## Status

RTL freeze was at commit 022ce9b (2026-12-21). The outlines were fixed then at 52%
utilization (tile 94.608 um x 117.720 um, die 264.384 um x 248.400 um, `doc/spec.rst`,
section 12) and are written into the level settings. After 1.0, four RTL changes mend the
faults named above: the tile's timeout sampling (commit 4a04e1a), the independent accept
rotation of the match (2d631ec), the four-stage reset synchronizer (2d631ec, 1c87434) and
urgent aged requests in the match (e431be2, with the clock gate of 7ac9c38). An aged request
whose wait spans two starts of the 64-slot cycle becomes urgent, above every other aged
request, and urgent requests are ordered by the start of their wait, so every aged head
stripe is matched within 128 slots and 64 further slots in which its output is not masked
(`doc/spec.rst`, section 3). The changed match rule, reset and timeout sampling were
reviewed again (design review R13 to R18). No `signoff/pending` file exists, since no
sign-off item is pending.

Closed:

- Full-size RTL of every unit, with its own unit benches, and the self-checking top-level
  testbench passing at both levels, with coverage and mutants, in CI and in sign-off.
  Each of the four faults has a check in the bench (`test=registers`, `test=reset`,
  `test=trickle`, and for R17 two lone aged cells behind outputs masked in two slots of
  every 64 in `test=aging`) that fails on the RTL before its fix and passes now
  (`doc/bench.rst`). `test=match` judges the wait order of urgent ties at every output and
  input in both directions.
- Murphi models of the ordering protocol (`make model`) and the reference model with its
  buffer study, repeated with each new match rule (`runs/r2_accept_rotation.rst`,
  `runs/r3_urgent_aged.rst`). With urgent aged requests the study is byte for byte that of
  the rotation alone (no stall at fixed spacing, 55 stall cycles at random spacing,
  716.8 Gb/s); ordering every aged tie by wait, tried first, raised the random-spacing
  figure to 69.
- The second tile budget, derived from fab-10's boundary slack table
  (`doc/spec.rst`, section 10; `runs/budget-2.rst`). Both versions are in
  `constraints/bargello_tile/`, and the flow, sign-off and flat timing read the second.
- Tile tile-19 signed off on the second budget, and tile-20 of release run 6 again with the
  same figures: `SIGNOFF PASS bargello_tile` (28 passed),
  and `make tile-checks` passes scan shift, the four-state reset simulation, the SLVT
  share, insertion delay, the tile's own skew share and `scan_en` timed as data.
- Top fab-25, with the matcher before e431be2, signed off on the second budget:
  `SIGNOFF PASS bargello_fab` (29 passed)
  with setup +19.5 ps at SS, hold +4.6 ps at FF and 367.7 mW. `make fab-checks`
  (insertion, skew, SLVT, floorplan and scan targets, scan shift of 27,178 bits on all
  twenty chains, four-state reset, `scan_en`, IR sum of both levels) and `make fab-flat`
  (every level, mode and corner) pass, and `make views` built the hand-off views of both
  levels, whose SDCs give sign-off's worst port slacks within 0.05 ps.
- Floorplan and scan checks: both levels' dies are compared exactly with their fixed
  outlines, a level that is not placed fails its check, `make ci` checks the tile it
  places, and `make fab-checks` runs the top's check (on fab-25: every target passes).
- `scan_en` timed as data from its port to every SE pin of the scan flops and clock gates,
  in shift mode without its case analysis, at SS and FF (`doc/integration.rst`, section 4).

Open:

- The top of the current RTL (urgent aged requests, commits e431be2 and 7ac9c38) has no
  final layout and no sign-off run, so the last finished layout of the top is fab-25, of
  commit 2231d2e, whose matcher still lets an aged flow wait for ever (design review R17).
  Release run 6, a `make signoff` of a clean clone of commit 1cad48d on an empty build
  folder (`runs/release-6.rst`), built tile-20, which repeats tile-19 and passes sign-off
  (`SIGNOFF PASS bargello_tile`, 28 passed) and `make tile-checks`, and top fab-31, which
  repeats fab-30 to global routing and routes to no violation in 164 minutes, with
  69.5 ps of skew across tiles and spine at SS and 55.7 ps at FF (limit 100 ps; fab-28:
  121 ps). Before its ECO stage fab-31 misses setup by 15.1 ps at SS and hold by 2.8 ps at
  FF, both on the register port's inputs. The run was stopped inside the ECO stage, whose
  detailed route began with 20,760 violations (4,177 after one iteration) after it had
  moved three gated select clock buffers of crossbars 1 and 3 toward their loads. The ECO
  stage's result, the final stage, the top's sign-off run, `make fab-checks` and `make fab-flat` of the current RTL
  were not reached. Earlier attempts are in `runs/fab-26.rst` (fab-26 to fab-30).
- No clean-clone `make signoff` has finished on the repaired RTL: release run 6 stopped
  in the top's ECO stage (above). Tile-19 and fab-25 were built by `make` in one build
  folder, and the top's ECO stage ran three times while its scripts changed
  (`runs/fab-25.rst`). No `signoff run --release` was made on these layouts.
- DRC coverage of the new layouts: only sign-off's own draw ran (135 of the top's 675
  windows, 36 of the tile's 120). The further draws of `make fab-drc-seeds` and
  `make tile-drc-seeds` were made on the layouts of release 1.0 (`runs/release-5.rst`).
- Design review R14: the fourth reset synchronizer stage covers a pulse that clears the
  stages less than a setup time before an edge. That case is shown by an edge-timing model
  only; the RTL bench cannot place a pulse inside a setup window, and no gate-level
  simulation with delays was run.
- Why the detailed router, started in a fresh session from the ECO first pass's database,
  kept about 84 M1/M2 spacing markers in both of fab-23's trial slew passes is not known
  (`runs/fab-23.rst`). Fab-25's slew pass again repaired by Vt swaps alone and routed
  nothing.
- The top's ECO router can stop on `DRT-1231` at a pin that pin access had served
  (fab-10, fab-20, fab-21; the OpenROAD project's issue 6344 describes the same), a fault
  of the router that the stage meets by routing again in a fresh session.
- The views' limits (`doc/integration.rst`, section 8): the register files' Liberty is
  typical only, and the tile's fast Liberty arcs read clock-to-output at `link_out` up to
  27 ps later than flat timing (run fab-09, not measured again).
- Two tile mutants that no input at the fabric's ports reveals survive the draw of tile-19
  (14 and 106, `doc/bench.rst`, section 5).
- The full sign-off run of fab-25 ran with the testbench of commit 9adaf6f. Tile-19's
  full sign-off run and `make tile-checks` passed again with the testbench of 59a04ff,
  which the current commit holds (`runs/tile-19.rst`; mutants 29 of 30 and 19 of 20).
- Ingress stalls with random arrival spacing in the reference model (55 stall cycles in
  4,000,000 port cycles at depth 32; not a sign-off figure, kept as an open item of the
  specification).
- The placed cell count is about 163,000 against the plan's estimate of 98,000
  (`doc/spec.rst`, section 12).
- CI time: CI passed in 981 s on the landing of commit 1cad48d (1,187 s on that of
  180d619), against the aim of 20 minutes; the bench's longest run (`match`, 126,277 cycles) lengthens every mutant's
  run (the top's mutant check took 2,231 s on five cores with `--only`).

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
Verilator or the ASAP7 platform is missing, and runs `make -j3 ci`. CI passed in 981 s
on the landing of commit 1cad48d (922 s on that of 304230c, before the bench grew).

| Target | What it builds |
|---|---|
| `make tile`, `make fab` | One level through placement under `build/flow/LEVEL/`; `make fab` first builds the routed tile and its views |
| `make ci` | The checks above |
| `make unit` | The unit benches of the tile, egress and spine units (52 runs; part of `make ci`) |
| `make tile-checks` | The tile's own scripts: targets, scan shift, four-state reset simulation, `scan_en` timed as data at the slow and the fast corner |
| `make signoff-tile` | The full sign-off run of the tile |
| `make tile-views fab-gds` | Routed tile with its views, then the top to GDS |
| `make signoff-fab` | The full sign-off run of the top |
| `make fab-checks` | The top's own scripts: insertion delay, skew and SLVT share across tiles and spine, floorplan and scan chain targets of the placed top, scan shift through all twenty chains, four-state reset simulation, `scan_en` timed flat from the top's port into the tiles, static drop of both levels per rail |
| `make check-floorplan-tile`, `make check-floorplan-fab` | Outline, floorplan and scan chain targets of one placed level; a level that is not placed fails |
| `make -j4 fab-flat` | Flat timing of both levels, both modes, slow and fast, on sign-off's netlists and extraction, and the boundary slack table |
| `make fab-drc-seeds`, `make tile-drc-seeds` | Four more draws of a level's DRC windows (or the seeds in `DRC_SEEDS`), each in its own folder, and the windows they and sign-off's own draw checked together |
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
