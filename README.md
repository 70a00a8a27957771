# Chaozhou-CPR

Chaozhou-CPR is the carrier phase recovery block of a coherent optical DSP. It
recovers the phase of a probabilistically shaped 64-QAM stream by blind phase
search with MAP slicing, takes eight symbols in every cycle of a 1.125 GHz
clock and returns them de-rotated and sliced exactly 28 cycles later. It is
hardened on ASAP7 with OpenROAD-flow-scripts as two levels: `cpr_tile`, the
phase search, placed eight times, and `cpr_top`, which holds the feeder, the
delay buffer in two SRAMs, the selector and unwrap, the de-rotation and MAP
slicer, the APB interface and the profile SRAM with its loader.

![routed top level](runs/cpr_top_layout.png)

The picture shows the routed top with the mended APB bridge (run
`9bb64d1490eb-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438`, drawn by
`scripts/top_layout_picture.py`): the eight tiles in two rows about the middle
channel, the narrow west band on the left and the east band with the SRAMs on
the right, under the M8 and M9 grid drawn as outlines.
`runs/cpr_top_clock.png` shows the clock nets of the same run with the trunk,
spine and taps highlighted, and `runs/cpr_tile_final.png` the routed tile.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration manual is `doc/integration.rst` and the
review findings with the tests that cover them are in
`doc/design_review.rst`. Run records are in `runs/`, with the run table in
`runs/index.rst`.

## Status

The RTL is frozen at commit `572ad6a` (`runs/rtl_freeze.rst`). From here on,
an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit. Two changes have been made since. The clock gate
wrapper's cell (`ICGx2_ASAP7_75t_SL` in place of `ICGx1_ASAP7_75t_R`) was
changed for the top's clock insertion (`runs/cpr_clock_slvt.rst`). The APB
bridge was changed at commit `5698a04` (review findings A1 and A2,
`runs/bridge_reset.rst`). A transfer is now taken in its setup phase, and the
request toggle changes at the next edge from a flag that `presetn` clears at
once. The core decodes requests from a synchronously reset copy of `c_open`.
Before the change, `presetn` asserted in a transfer's first access cycle
could make the core repeat the last write or mix two, and `rst_n` could load
the access register from an asynchronous clear. Releases 1.0 and 1.1 have
that bridge.

Release 1.2 is declared at commit `bdbd9c6` and carries the mended bridge.
Its top is run
`9bb64d1490eb-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438`, laid out
with the flow, constraints and repair rounds of 1.1, and its tile is run
`728921ea89ce`, the tile of 1.0 and 1.1. A `make signoff` from a clean
checkout of `bdbd9c6`, into an empty `build/` with an empty `HOME`, rebuilt
both layouts to their recorded digests, gave SIGNOFF PASS with
`signoff run --release` on the tile (28 checks) and the top (30 checks), and
passed every other step (`runs/index.rst`, section "Clean-checkout rebuild
of 1.2"). The top's figures are recorded in `runs/signoff.csv` with
`--record`:

- setup +13.2 ps at SS and hold +9.1 ps at FF, in both modes
- 44.3 ps of clock-pin slew at TT, skew 24.3 / 28.9 ps at SS / FF, and a mean
  insertion of 279.0 ps at SS
- 25,352 placed cells, with 1,851 hold buffers
- 114.15 mW at TT from gate-level activity under the sustained workload
  (`make power-gate`; 113.8 mW in 1.1), 108.16 mW in sign-off's estimate

`signoff/pending` is empty. The views' read-back and `make power-gate`,
which are no steps of `make signoff`, passed on the working build of the
same layouts (`runs/index.rst`, section "Bridge repair"). The analysis
scripts under `scripts/wire` and `scripts/leaf` read the runs of 1.1 and its
trial placements by their folder names. They are no step of `make signoff`
or CI, and they run at commit `296bd40` with the build of 1.1.

Releases 1.1 (commit `16cc448`) and 1.0 (commit `8123937`) carry the old
bridge; an integrator takes 1.2. Release 1.1 recovers the top's cells at the same outline (`runs/top_recovery.rst`): the top is synthesized
flat, its scan links are repaired for hold to 10 ps and its other paths to
20 ps, the east band's clock leaves are cut to 30 registers in the tree, and
the routed split of clock nets is keyed on the slew at TT. The tile keeps
the layout of 1.0 (run `728921ea89ce`), since every input of its build is
unchanged.

The top of 1.1, run
`aa64209d0e29-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438`, gave
SIGNOFF PASS with `signoff run --release` (30 checks) in the working build
and in the `make signoff` of a clean checkout of `16cc448` (figures
recorded in `runs/signoff.csv` at that commit), with setup
+19.5 ps at SS, hold +9.6 ps at FF in both modes, 43.1 ps of clock-pin slew
at TT, skew 26.7 / 23.2 ps at SS / FF and a mean insertion of 279.0 ps at
SS. It places 25,316 cells against 30,646 in 1.0, with 1,756 hold buffers
against 2,816 and 161 tie copies against 1,845. Flat timing of both
netlists passed at SS and FF in both modes (setup +7 ps at SS, hold +10 ps
at FF). `signoff/pending` is empty.

The clock trees of both levels are built from SLVT buffers, and the tile's
clock gates are ICGx2 SLVT cells. The top's clock is a designed trunk and
spine with a tap for every tile column and register region, with the west
and east bands driven from the trunk's centre, balanced after the tree and
twice more on the routed top by `make top-eco`: a first round that reads the
buffers it adds through the route's extraction, moves the SRAM clock buffers
to their SRAMs and splits every clock net with a register over 45 ps at TT,
and a second that resizes clock buffers and repairs hold on the first
round's extraction.

The tile's measured cuts are not applied. At its fixed core of 4,550 um2
they would take its final utilization out of 57 to 59%: holding its scan
links to 10 ps removes about 827 hold buffers (about 1.3 points), and flat
synthesis about 1,660 placed cells and 200 um2 of cell area (about 4.4
points), both measured on the LVT tile (`runs/cells_by_class.rst`). They are
left for a derivative with a new outline.

Known weaknesses:

- The top's views before commit `2898fbd` gave `clk` a longest clock tree
  path without the tile's own tree (166.6 ps for 286.2 ps at SS, below the
  shortest of 241.0 ps), since `write_timing_model` writes only the network
  latency of the register it picks. `scripts/tile_views.tcl` now writes the
  whole latency of that register (`runs/view_clock_paths.rst`). The
  read-back cannot see that figure, since an ideal clock removes it from the
  clock-to-output arcs.
- The top's views before commit `8123937` carried the clock port's driving
  cell in every arc, since `set_input_transition` after `set_driving_cell`
  leaves the cell in place in OpenSTA. The old way of writing the views is a
  planted fault of the read-back (`runs/view_readback.rst`).
- Mutants that change nothing at the ports of either level stay listed: the
  south delay SRAM's write enable stuck at 1 (an entry written on an idle slot
  is never read) and the lost history reset of one window sum in the tile
  (its stale metrics leave the window before any new block reaches it). The
  lost reset of `res_valid` is caught by a one-cycle core reset in the bench
  (`runs/bench_regress.rst`).
- The design at P = 3 is compared with the model only by the regression's
  streams (`make regress-p3`; in CI `make regress-p3-short`, with the
  planted table faults of `make regress-p3-fault`). The directed cases,
  sign-off's bench, coverage and mutants, the four-state and bridge checks
  and both layouts are at P = 4. Of faults that only P = 3 shows, those of
  the two coefficient tables were swept (187 copies, all caught); others
  in the shared RTL were not (`runs/bench_regress.rst`).
- Sign-off's bench may not look inside the design, so the assertions on the
  tiles' ports (full-rate loads, reset outputs, the swap on the marked block)
  run only in `make bench-tiles` and `make regress`, which bind a checker into
  every tile.
- The repair rounds on the routed top cannot extract inside their own
  session (an extraction there broke the router's wires). The first round
  therefore edits the route's extraction for the buffers it puts ahead of
  the taps and reads the buffers it adds elsewhere (leaf splits, SRAM clock
  buffers, hold buffers) without wires; the second round reads them
  extracted and only resizes.
- Clock leaves route on M2 and M3, where the flow's clock wire estimate
  takes M5. The east band's leaves are therefore cut to 30 registers in the
  tree from routed figures, and the routed split stays as a backstop. On
  the same placement with the leaves whole, setup was the same, skew 8.0 ps
  lower at SS and hold buffers 169 fewer, and the worst east band leaf read
  44.9 ps at TT against 35.7 ps (`runs/top_recovery.rst`). On a
  tile leaf that routed to 65 ps at TT, the placement estimate on which the
  tree is built read 22.6 ps, while global route's own estimate read 71.8
  ps (`runs/cpr_clock_slvt.rst`).
- The top's mean insertion rose from 272.3 to 279.0 ps at SS with the cut
  leaves (bar 296 ps). Its wire length rose by 7%, because global
  placement's routability mode inflated the flat netlist's cells by 41%
  (2.5% in 1.0). Placed without it, the top's global route came out 6.7%
  shorter, but a `scan_en` path under the crossing bound read -30.7 ps, so
  that placement waits for a later release (`runs/top_recovery.rst`,
  section "Wire").
- The top's setup margin is +13.2 ps at SS (1.1: +19.5 ps), on the path
  from `u_control_slice.g_stage[2].valid` to `u_map_slicer.hard[46]`, which
  the bridge's change does not touch. Its cause was not traced.
- The tile's setup margin is +7.4 ps at SS and its static drop 0.90%
  against its 1.0% share.
- DRC runs on sign-off's sample of the windows.
- `make apb-reset` stands in for gate delays by holding chosen bridge
  registers across the edge at which `presetn` is asserted, in zero-delay
  simulation. It cannot show metastability, and its `rst_n` part checks that
  the access register's input changes only at `clk` edges rather than a
  corrupted SRAM word, since the SRAM model ignores an unknown enable.
- The top's chain check follows buffers and hold buffers only, and balances
  the chains by number within their families (0 to 3, 4 to 6, 7). It does
  not check the clock domain of each chain, the order in which chains 0 to
  3 pass the tiles, or the tiles' own chain lengths, which the tile's check
  holds. The chain files of `make integration-tables`
  (`scripts/scan_chains.py`) refuse a chain that mixes `clk` and `pclk`
  flip-flops, a planted fault of `make integration-faults`.
- Region-latency code is shared by the tree's hook and the repair rounds
  (`scripts/clock_regions.tcl`); the SRAM and leaf handling of the rounds
  lives in `scripts/top_eco.tcl` only.

## Release

Release 1.2 is declared at commit `bdbd9c6` (`doc/release_notes.rst`,
section Release 1.2). It carries the mended APB bridge, with the top laid
out again (run
`9bb64d1490eb-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438`) and the
tile of 1.1. A `make signoff` from a clean checkout of that commit, into an
empty `build/` with an empty `HOME`, ran for 240 minutes from 18:01 UTC
and ended with exit status 0: both levels rebuilt to their recorded layout
digests and gave SIGNOFF PASS with `--release`, and every other step passed
with the figures of this README (`runs/index.rst`, section "Clean-checkout
rebuild of 1.2"). Later commits change records, documents and tests. The
regression at P = 3 (commit `160137e`) adds `make regress-p3` to the steps
of `make signoff` and two targets to CI; it changes no RTL and no input of
the layouts, and ran in the working build (`runs/bench_regress.rst`,
section "Regression at PHASES_PER_TILE = 3"), not in a clean checkout. Its
exit criteria and their runs:

| criterion | state | run |
|---|---|---|
| the top with the mended bridge and the tile signed off with `--release` on one commit, pending list empty | SIGNOFF PASS with `--release` on the tile (run `728921ea89ce`, 28 checks) and the top (30 checks) in the `make signoff` of a clean checkout of `bdbd9c6`; `signoff/pending` empty | `runs/index.rst`, section "Clean-checkout rebuild of 1.2" |
| a transfer that meets `presetn` or `rst_n` performed whole or not at all | `make apb-reset` passed in the same `make signoff`; `make apb-reset-fault` catches each half of the old bridge (CI) | `runs/bridge_reset.rst` |
| the top's floorplan and scan chains held to their targets | `top-final-check` passed in the same `make signoff`; `make top-check` and its eight planted faults run in CI | `runs/bridge_reset.rst` |
| eight symbols per cycle, exactly 28 cycles, over at least 1,000,000 symbols | `make regress` in the same `make signoff`: 262,144 blocks (2,097,152 symbols) over eight seeds, bit-exact | `runs/index.rst`, section "Clean-checkout rebuild of 1.2" |
| power from gate-level activity | 114.15 mW at TT and 99.72 mW at SS under the sustained workload, 3.65 W for 32 instances, within 1.5% of sign-off's figure over the whole run (working build of the same layouts) | `make power-gate`, `runs/index.rst`, section "Bridge repair" |
| `make signoff` from a clean checkout of the release commit | commit `bdbd9c6`: exit status 0 in 240 minutes, both layouts at their recorded digests (tile `ff369574e7120683`, top `3cf43ca39074683a`), integration tables equal to those committed | `runs/index.rst`, section "Clean-checkout rebuild of 1.2" |

Release 1.1 is declared at commit `16cc448` (`doc/release_notes.rst`,
section Release 1.1). A `make signoff` from a clean checkout of that commit,
into an empty `build/` with an empty `HOME`, ran for 171 minutes from 04:14
UTC and ended with exit status 0: both levels rebuilt to their recorded
layout digests and gave SIGNOFF PASS with `--release`, and every other step
passed with the figures of this README (`runs/index.rst`, section
"Clean-checkout rebuild of 1.1"). Later commits add records and the
analysis scripts under `scripts/wire` and `scripts/leaf`, none of them a
step of `make signoff`, and change no input of the layouts. Its exit
criteria and their runs:

| criterion | state | run |
|---|---|---|
| the top of 1.1 and the tile of 1.0 signed off with `--release` on one commit, pending list empty | SIGNOFF PASS with `--release` on the tile (run `728921ea89ce`, 28 checks) and the top (30 checks) in the `make signoff` of a clean checkout of `16cc448`, and on the top in the working build; `signoff/pending` empty | `runs/index.rst`, `build/signoff/cpr_top.release` |
| power of 1.0 and 1.1 from gate-level activity | block 115.0 mW (1.0) and 113.8 mW (1.1) at TT under the sustained workload, 3.68 and 3.64 W for 32 instances, every net annotated; over the whole run within 1.5% of sign-off's figure | `make power-gate`, `runs/power.rst` |
| the top's own cells and hold buffers recovered | 25,316 placed cells against 30,646, hold buffers 1,756 against 2,816, tie copies 161 against 1,845 | `make top-cells`, `runs/top_recovery.rst` |
| worst clock pin well below 60 ps at TT | 43.1 ps (1.0: 59.3 ps) | top sign-off |
| `make signoff` from a clean checkout of the release commit | commit `16cc448`: exit status 0 in 171 minutes, both layouts at their recorded digests (tile `ff369574e7120683`, top `a76c5231c77b80c7`), SIGNOFF PASS with `--release` on both levels, integration tables equal to those committed | `runs/index.rst`, section "Clean-checkout rebuild of 1.1" |

Release 1.0 stays buildable. Check out commit `8123937`, copy the locked
limit files of 1.1 over it (`git show main:signoff/cpr_tile.limits.toml >
signoff/cpr_tile.limits.toml`, and the same for `cpr_top`), since the lock
check wants identical copies and that commit holds the older die-area
bounds, and run `make signoff`. Its checkout so prepared gave SIGNOFF PASS
on both levels against the limits of 1.1 (`runs/index.rst`, section
"Release 1.0 against the limits of 1.1").

Release 1.0 is declared at commit `8123937` (`doc/release_notes.rst`). A
`make signoff` from a clean checkout of that commit, into an empty `build/`
with an empty `HOME`, ran for 171 minutes from 15:27 UTC and ended with exit
status 0: both levels rebuilt to their recorded layout digests and gave
SIGNOFF PASS with `--release`, and every other step passed with the figures
of this README (`runs/index.rst`, section "Clean-checkout rebuild"). Later
commits add records and the read-back's correction for the clock ports
(`scripts/view_readback.tcl`, `scripts/view_readback.py` and the
`views-readback-faults` target, none of them part of `make signoff`); none
changes an input of the layouts or of a `make signoff` step. Its exit
criteria and their runs:

| criterion | state | run |
|---|---|---|
| both levels signed off in both modes, `signoff run --release`, pending list empty | SIGNOFF PASS with `--release` on the tile (run `728921ea89ce`, 28 checks) and on the top (run `b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b`, 30 checks), in the working build and in the clean checkout of `8123937`; `signoff/pending` empty | `build/signoff/cpr_tile.release`, `build/signoff/cpr_top.release`; `make signoff` of `8123937` |
| shadow bank rewritten at full rate while all eight ports read, the swap on the marker, bit-exact | the bench's `bankswap` run passes in sign-off on both levels; the full-rate writes, the read ports and the swap edge are asserted in every tile by `make bench-tiles` (CI) | `runs/bench_regress.rst` |
| eight symbols per cycle, exactly 28 cycles, over at least 1,000,000 symbols | `make regress` in the clean checkout of `8123937`: 262,144 blocks (2,097,152 symbols) over eight seeds, bit-exact, 8.0 symbols per cycle, 28 and 28 cycles | `runs/bench_regress.rst`, `runs/index.rst` |
| views written and read back | `VIEW READBACK PASS` on both levels on the final layouts, largest remainder 6.2 ps against 10 ps, with the top's views written without the clock port's driving cell (commit `8123937`; the views before it counted that cell into every arc, 15.5 ps on `clk` at SS) and the read-back's clock ports undriven on both sides | `runs/view_readback.rst` |
| integration notes and power | `doc/integration.rst` with its tables regenerated from the final runs (`make integration-tables`); `runs/power.rst` on the final layouts (at the release, 321.0 mW at TT from propagated activity, an upper estimate; from gate-level activity 115.0 mW) | `doc/integration_tables.rst`, `runs/power.rst` |
| `make signoff` from a clean checkout of the release commit | commit `8123937`: exit status 0 in 171 minutes, both layouts at their recorded digests, integration tables equal to those committed | `runs/index.rst` |

## Targets and results

Figures are from tile run `728921ea89ce` (its `signoff run --release` and
target checks in the `make signoff` of clean checkouts of commits
`8123937`, `16cc448` and `bdbd9c6`) and top run
`9bb64d1490eb-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438` (release
1.2: its `signoff run --record` in the working build, and its `signoff run
--release` and target checks there and in the `make signoff` of a clean
checkout of `bdbd9c6`). Figures of the 1.1 top are in parentheses. The
regressions were run on the RTL of commit `5698a04`, which `bdbd9c6`
carries.

| target | required | measured | source |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.0 | bench `workload`, `make regress` |
| latency | exactly 28 cycles | 28 min, 28 max | bench `workload`, `make regress` |
| function | bit-exact against the model | 9 of 9 runs; 262,144 blocks over 8 seeds; coverage 100% of lines and branches at both levels; at P = 3, 262,144 blocks over 8 seeds | sign-off bench, `make regress`, `make regress-p3` (`runs/bench_regress.rst`) |
| a reset in mid-transfer | a transfer performed once or not at all | 15 trials of `presetn` with bridge registers held across the edge, 2 of `rst_n` before a decoding edge; both planted copies of the old bridge caught | `make apb-reset`, `make apb-reset-fault` (`runs/bridge_reset.rst`) |
| mutants | 26 of 30, 14 of 20 control | top 29 of 30, 20 of 20; tile 30 of 30, 19 of 20 | sign-off mutants |
| tile setup at SS, 888 ps | slack >= 0 | +7.4 ps (func), +4.64 ns (shift) | tile sign-off |
| tile hold at FF | slack >= 0 | +15.8 ps | tile sign-off |
| top setup at SS, 888 ps | slack >= 0 | +13.2 ps (func), +353.1 ps (shift) (1.1: +19.5, +359.1) | top sign-off |
| top hold at FF | slack >= 0 | +9.1 ps (both modes) (1.1: +9.6) | top sign-off |
| top port-register skew | within 44.4 ps of the mean | 10.8 ps at SS (1.1: 6.7) | top sign-off |
| clock-pin slew at TT | at most 60 ps | tile 29.9 ps; top 44.3 ps (1.1: 43.1) | both sign-off runs |
| tile static IR drop | at most 1.0% | 0.90% | tile sign-off |
| top static IR drop | at most 2.0% | 1.78% (worst rail) (1.1: 1.79%) | top sign-off |
| tile utilization | 58% on the final tile | 58.0% (57 to 59% held) | `make tile-final-check` |
| outline | about 2:1, west to east | tile 63.67 x 76.14 um (4,848 um2, at most 4,872); top 354.24 x 177.12 um (62,743 um2, at most 63,057), 2.00, both those of 1.0 | both sign-off runs, target checks |
| channels between tiles | at most 12 um | 11.88 um (middle), 4.30 to 4.35 um (within a row) | `make top-final-check` |
| pins, macro orientation, chains | the floorplan's edges and layers, tile rows R0 and MX, SRAMs MY, R180 and R0, eight chains | 417 signal ports on their edge and layer, 11 macros as planned, chains 0 to 3 through 8 tiles each, 4 to 6 of 759/759/760 and 7 of 86 flip-flops | `make top-check` (placed top, CI), `make top-final-check` |
| routing layers | tile to M6, top to M7 | tile signal to M6; top signal to M7, supply on M8 and M9 | both sign-off runs |
| SLVT share | at most 32% | tile 3.7%, top 10.7% (1.1: 3.3%) | target checks |
| clock skew | at most 44 ps at SS and FF (own bar) | tile 15.4 / 13.8 ps; top 24.3 / 28.9 ps (1.1: 26.7 / 23.2) over its registers, SRAM clock pins and the tiles' registers | target checks |
| clock insertion | mean at most 296 ps (own bar) | tile 148.4 ps; top 279.0 ps | target checks, SS |
| hold buffers at the top | as few as the clock allows | 1,851 (1.1: 1,756; 1.0: 2,816) | `make top-cells` |
| DRC and LVS | clean | 0 judged markers and clean at both levels | sign-off drc, lvs |
| tile size | planned 20,300 cells, within 10% | 20,239 placed | `make tile-final-check` |
| top size | planned 25,300 own cells, within 10% | 25,352 placed (1.1: 25,316; 1.0: 30,646) | `make top-final-check` |

## Tools

The project needs the installed `signoff` command (1.6d), which is its
sign-off; only SIGNOFF PASS counts as signed off. It also uses, as installed
on the build machine:

| tool | version |
|---|---|
| OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform | OpenROAD 26Q2 |
| OpenSTA | 3.1.0 |
| Yosys with `read_slang` | 0.69 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout, and its Python module in `$PYTHON_EXE` | 0.30.8 |
| Python | 3.11.7 |

## Test

CI runs `bash .ci/run`, which calls

    make ci

That runs, side by side, the model self-test, a check that the committed test
cases equal a fresh generation, the four-state reset check and its fault
demonstration, the bridge's check of resets asserted in mid-transfer
(`make apb-reset`) and its planted faults, `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the short regression (`make regress-short`, 16,384 blocks),
the sign-off bench's runs with a checker bound into every tile
(`make bench-tiles`), the short regression of the design built at
P = 3 (`make regress-p3-short`, 16,384 blocks) and two planted faults of
its coefficient tables (`make regress-p3-fault`); and, one level after the other, the tile flow through
placement with its placement and target checks, their planted faults and
`signoff run --early` on the placed tile, then the top's synthesis and
placement with `signoff run --early` on the top floorplan, the floorplan and
scan targets on the placed top (`make top-check`: outline, channels, pin
edges and layers, macro orientations, routing layers, cells and the eight
chains) and the planted faults of the top's scripts and of those targets.

`make signoff` rebuilds both levels to GDS, the top through its two rounds
of clock balance and hold repair on the routed database (`make top-eco`), runs the command
with `--release` on each and then the project's own scripts: target checks, the top's clock
latency by region, the layout digests against `runs/layout_digests.txt`, the
hand-off views with their scan chain files, the integration tables, the long
regression at P = 4 and at P = 3, the four-state reset check, the bridge's reset check, scan shift simulation on both final
netlists and flat timing. `make power-gate` reports the workload power from the
toggles of a gate-level simulation of the final netlists, at TT and SS
(`runs/power.rst`; `make power-gate-fault` plants its faults), and `make
views-readback` reads the views back (`runs/view_readback.rst`). The earlier power estimate from propagated
activity is retired (`runs/power.rst`).
`make tile-cells` and `make top-cells` count each level's cells by class and
stage, and `make tile-clock-leaves` reads the tile's routed clock leaves
(length by layer, resistance to the farthest register). `make cases` regenerates `tests/cases` from `model/gen_cases.py`.
