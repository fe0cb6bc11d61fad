# Bargello-FAB

Bargello-FAB is the cell switch fabric of an 8x100GbE aggregation switch: eight 128-bit
ingress cell streams switched over four planes to eight egress streams, in order within
each flow. Four identical hardened tiles (`bargello_tile`, two ports each, eight register
file macros) sit around a central spine that holds the four 8x8 plane crossbars, the
matcher, the count FIFOs and the register port. The design is ASAP7 at 1.0 GHz and is signed
off at two levels, `bargello_tile` and `bargello_fab`. Chip integration starts from the
integration notes (`doc/integration.rst`) and the hand-off views that `make views` builds.

![Routed top](runs/bargello_fab_routed_fab-23.png)

The picture is the routed top of run fab-23 (`runs/fab-23.rst`, flow of commit a44b80f),
M2 to M7 over the four tiles. Release run 5 rebuilt that layout byte for byte as fab-24.
The routed tile of run tile-14 is in `runs/bargello_tile_routed_tile-14.png`, and tile-15
to tile-18 repeat its figures.

## Targets and results

Release run 5 (`runs/release-5.rst`) is one `make signoff` of a clean clone of commit
304230c with an empty build folder, started 2026-12-24 09:55 UTC. It took 5 h 56 min and printed `make signoff: every step passed`: both levels print
`SIGNOFF PASS`, and the own checks and flat timing pass at both levels. `signoff run
--release` on its two layouts printed `SIGNOFF PASS` at both levels (`runs/release-5.rst`).
Its tile (tile-18) is tile-17 byte for byte and tile-15 figure for figure, and its top (fab-24) is fab-23
byte for byte (netlist, DEF, routed and ECO databases), so the figures below are those of
release run 5 and of the runs it repeats. Runs are listed in `runs/runs.rst`, and each
record names its commit. Figures that rest on the register files' typical-only Liberty are
estimates.

The targets of the specification and the measured figures are listed below.

| Target (specification) | Measured | Source |
|---|---|---|
| 1.0 GHz at SS, setup | tile +26.1 ps (sign-off, extracted); top +18.2 ps; flat +16.0 ps at the top, +26.1 ps in the tile | tile-18, fab-24 (= fab-23) |
| Hold at FF | tile +12.3 ps; top +5.9 ps; flat +5.9 ps at the top and +11.3 ps in the tile | tile-18, fab-24 (= fab-23) |
| Throughput at 90% load, at least 709.6 Gb/s | 716.9 Gb/s | sign-off bench `test=workload`, fab-23 |
| No ingress stall at 90% load | 0 stall cycles (bench, fixed spacing); reference model 0 at fixed spacing, 55 in 4,000,000 port cycles at random spacing | fab-23 bench, `runs/r1_reference_model.rst` |
| Full stripe into an empty fabric within 68 cycles | 44 cycles (worst of 16 phases) | sign-off bench `test=latency`, fab-23 |
| Insertion delay at most 600 ps from the corner pin | 502.5 ps latest at SS, 314.2 ps at FF (`make check-fab`) | fab-23 |
| Skew at most 100 ps across tiles and spine | 90.4 ps at SS, 60.0 ps at FF; tile alone 46.8 ps at SS, 39.1 ps at FF, within its own 60 ps share | fab-23, tile-18 |
| SLVT at most 32% of cells at each level | tile 19.4%; top 30.0% of its own cells | tile-18, fab-23 |
| Slew, capacitance, fanout | pass at both levels (sign-off) | tile-18, fab-24 |
| Static IR drop, tile share 0.6% | 0.365% VDD, 0.305% VSS (sign-off) | tile-18 |
| Static IR drop, top share 2.4% | 1.995% VDD, 1.702% VSS (sign-off); sum of both levels 2.360% and 2.007% (limit 3%) | fab-23 |
| Plane link, two cycles tile register to tile register | two cycles by construction (station register in the spine) | RTL, bench latency |
| Cells, estimate 98,000 placed | tile 31,983 placed (four copies 127,932); top 34,950 of its own (without taps and fill) | tile-18, fab-23 |
| Coverage, 90% of lines and branches | tile 100% / 96.9%, top 100% / 98.2% | sign-off `coverage`, tile-18, fab-23 |
| Mutants | tile 29 of 30 (control 19 of 20), 28 of 30 (control 19 of 20) by the main bench alone, which is what `--release` counts; top 30 of 30 (control 20 of 20). Release 1.0's bench: tile 26 of 30 (control 18 of 20) at `--release`, top 29 of 30 (control 19 of 20). Survivors and the runs added after 1.0 are in `doc/bench.rst` | sign-off `mutants` with the bench after 1.0 (`--only` runs from `lock` to `mutants`); `--release` on tile-18 and fab-24 |

## Release

Release 1.0 is commit 304230c, declared on 2026-12-24. Release run 5 built it from a clean
clone with an empty build folder, and every step of `make signoff` passed
(`runs/release-5.rst`). `signoff run --release` then printed `SIGNOFF PASS bargello_tile`
(29 passed) on tile-18 and `SIGNOFF PASS bargello_fab` (30 passed) on fab-24, the layouts
of that run. The hand-off views and the DRC draws were made on fab-23 and tile-17, which
are those layouts byte for byte. Commits after 304230c change documents, scripts outside
the flow's stages and the testbench (three stronger runs that catch five survivors of the
release draw, `doc/bench.rst`, section 5), and are not part of 1.0. None of them changes
the RTL, the constraints or the flow, so the layouts stay those of 1.0.

Earlier release runs: release runs 1 and 2 signed both levels off with the tile's own skew
share open; release run 3's top failed sign-off (fab-18), and the run of its revised ECO
stage (fab-19) was lost with the machine it ran on; release run 4's tile passed
(tile-15) and its top (fab-20) failed sign-off on `electrical` alone after an ECO router
that ended with 9,293 markers (`runs/release-4.rst`). The causes were fixed in fab-21 to
fab-23 (`runs/fab-21.rst`, `runs/fab-22.rst`, `runs/fab-23.rst`).

## Status

RTL freeze: the RTL is frozen at commit 022ce9b (2026-12-21), with the outlines the frozen
RTL gives at 52% utilization: tile 94.608 um x 117.720 um, die 264.384 um x 248.400 um
(`doc/spec.rst`, section 12). A later RTL change needs a reason from a report, a review
finding or a failing test. No `signoff/pending` file exists, since no item is pending.

Closed:

- Full-size RTL of every unit, with its own unit benches, and the self-checking top-level
  testbench passing at both levels, with coverage and mutants, in CI and in sign-off.
- Murphi models of the ordering protocol (`make model`) and the reference model with its
  buffer study, both recorded in `doc/`.
- The second tile budget, derived from fab-10's boundary slack table
  (`doc/spec.rst`, section 10; `runs/budget-2.rst`). Both versions are in
  `constraints/bargello_tile/`, and the flow, sign-off and flat timing read the second.
- Tile signed off on the second budget: `SIGNOFF PASS bargello_tile` in release runs 4 and
  5 (tile-15, tile-18) and in `signoff run --release` on tile-15; `make tile-checks` passes
  scan shift, the four-state reset simulation, the SLVT share, insertion delay and the
  tile's own skew share (46.8 ps at SS against 60 ps, `runs/release-3.rst`).
- Top signed off on the second budget: fab-23 (`runs/fab-23.rst`) and its byte-for-byte
  repeat fab-24 in release run 5. `SIGNOFF PASS
  bargello_fab` (29 passed) with setup +18.2 ps at SS, hold +5.9 ps at FF and 367.8 mW.
  `make fab-checks` (insertion, skew, SLVT, scan shift of 27,181 bits on all twenty
  chains, four-state reset, IR sum of both levels) and `make fab-flat` (every level, mode
  and corner) pass on fab-23 and in release run 5.
- The top's clock balance (spine mean latency within 6 ps of the tiles' at SS), slew
  repair and hold margin on tile outputs, recorded in `runs/fab-21.rst` to
  `runs/fab-23.rst`.
- Hand-off views of both levels built with `make views` on fab-23 and tile-17 (the
  release layouts). Every hand-off SDC gave sign-off's worst port slacks within 0.05 ps.
- Release 1.0 (commit 304230c): release run 5 passed every step, and `signoff run
  --release` passed at both levels on its layouts (`runs/release-5.rst`).
- DRC draws on the final layouts: the top's draws checked 372 of its 675 windows and the
  tile's 99 of its 120, with no marker (`make fab-drc-seeds`, `make tile-drc-seeds`,
  `runs/release-5.rst`).

Open:

- DRC coverage: 303 of the top's 675 windows (274 of them over the tiles) and 21 of the
  tile's 120 were never drawn by sign-off's deck in 14 and 7 distinct draws, and stay
  unchecked (`runs/release-5.rst`).
- Why the detailed router, started in a fresh session from the ECO first pass's database,
  kept about 84 M1/M2 spacing markers in both of fab-23's trial slew passes is not known
  (`runs/fab-23.rst`). The committed slew pass repairs by Vt swaps alone on this layout and
  routes nothing, so the release run did not meet it.
- The top's ECO router can stop on `DRT-1231` at a pin that pin access had served
  (fab-10, fab-20, fab-21; the OpenROAD project's issue 6344 describes the same), a fault
  of the router that the stage meets by routing again in a fresh session. In fab-22 it
  did not stop but kept four markers for 15 iterations.
- `flow/scripts/eco_slew.tcl` repeats the legalization and reroute block of
  `flow/scripts/eco.tcl`. Moving it into a shared script changes both levels' ECO inputs,
  so it waits for the next run of both levels.
- The views' limits (`doc/integration.rst`, section 8): the register files' Liberty is
  typical only, and the tile's fast Liberty arcs read clock-to-output at `link_out` up to
  27 ps later than flat timing (run fab-09, not measured again).
- Three tile mutants that no input at the fabric's ports reveals (14, 17 and 106 of the
  tile's draw, `doc/bench.rst`, section 5). The ingress unit bench catches 17, but a
  release counts the main bench alone.
- Ingress stalls with random arrival spacing in the reference model (not a sign-off
  figure, kept as an open item of the specification).
- The placed cell count is about 162,000 against the plan's estimate of 98,000
  (`doc/spec.rst`, section 12).
- `flow/scripts/def_stubs.py`, an input of the GDS stage, stops with a Python traceback
  on missing arguments; its header gives its usage. The other scripts print their usage.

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
the landing of commit 304230c. With the stronger bench of commit 8e7bb72, `.ci/run` in a
clean clone with an empty HOME, pinned to five cores, passed in 1,463 s, most of it in the
top's mutant check (1,170 s).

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
