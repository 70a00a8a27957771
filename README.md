# Chaozhou-CPR

Chaozhou-CPR is the carrier phase recovery block of a coherent optical DSP. It
recovers the phase of a probabilistically shaped 64-QAM stream by blind phase
search with MAP slicing, takes eight symbols in every cycle of a 1.125 GHz
clock and returns them de-rotated and sliced exactly 28 cycles later. It is
hardened on ASAP7 with OpenROAD-flow-scripts as two levels: `cpr_tile`, the
phase search, placed eight times, and `cpr_top`, which holds the feeder, the
delay buffer in two SRAMs, the selector and unwrap, the de-rotation and MAP
slicer, the APB interface and the profile SRAM with its loader.

![placed top level](runs/cpr_top_placed.png)

The picture shows the top after placement (run `cpr_top 152443f733ef`, drawn
by `scripts/top_picture.py`): the eight tiles in two rows about the middle
channel, the west band on the left, and the east band with the two delay SRAMs
(blue, at the ends of the de-rotation in red), the slicer (orange) and, at the
north end, the profile SRAM and the APB logic. The routed tile is in
`runs/cpr_tile_final.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them are
in `doc/design_review.rst`. Run records are in `runs/`.

## Status

`cpr_tile` is signed off: its whole `signoff` run gives SIGNOFF PASS (record
`runs/cpr_tile_route.rst`). `cpr_top` is placed at 888 ps and passes the
function checks and the early constraint checks, but has not been routed or
signed off, so the design as a whole is **not signed off**. Open work: the
top's clock tree, routing, GDS and whole sign-off run, the scan shift
simulation through every chain, and flat timing across the hierarchy.

## Targets and results

Figures come from the runs named in the last column. Tile figures are from the
whole `signoff run signoff/cpr_tile.toml`; top figures are from its placement
(`runs/index.rst`), before the clock tree.

| target | required | measured | run |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.0 | bench `workload` |
| latency | exactly 28 cycles | 28 min, 28 max | bench `workload` |
| function | bit-exact against the model | 9 of 9 runs pass, coverage 100% of lines and branches | `signoff --only bench,coverage` |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 20 of 20; tile passes | `signoff --only mutants` |
| tile setup at SS, 888 ps | slack >= 0 | +26.9 ps (func), +4.61 ns (shift) | tile sign-off |
| tile hold at FF | slack >= 0 | +16.2 ps | tile sign-off |
| top setup at SS after placement | within 44 ps of met | +14.8 ps (func, ideal clocks) | `cpr_top 152443f733ef` |
| tile static IR drop | at most 1.0% | 0.72% | tile sign-off |
| top static IR drop | at most 2.0% | not run | open |
| tile utilization | 58% | 58% at the floorplan, 64.1% after the tree and repair | tile sign-off |
| channels between tiles | at most 12 um | 11.9 um (middle), 4.3 um (within a row) | `cpr_top 152443f733ef` |
| outline | about 2:1, west to east | 341.28 x 170.64 um, 2.00 | `cpr_top 152443f733ef` |
| routing layers | tile to M6, top to M7 | tile M2 to M6 signal, M6 supply pins | tile sign-off |
| SLVT share | at most 32% | tile 1.2% after placement | `cpr_tile e1fc1ff9ec35` |
| tile size | about 26,000 cells (estimate) | 20,293 placed | tile sign-off |
| top size | about 19,000 own cells (estimate) | 27,421 placed | `cpr_top 152443f733ef` |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout
and Python 3, all as installed on the build machine with the ASAP7 platform.

## Test

CI runs `bash .ci/run`, which calls

    make ci

That runs, side by side, the model self-test, a check that the committed test
cases equal a fresh generation, the four-state reset check and its fault
demonstration, and `signoff run --only lock,design,bench,coverage,mutants` on
both levels; and, one level after the other, the tile flow through placement
with its placement and target checks, their planted faults and
`signoff run --early` on the placed tile, then the top's synthesis and
floorplan with `signoff run --early` on the top floorplan.

Other targets: `make tile-final` and the tile's sign-off run, `make top-place`,
`make cases` (regenerates `tests/cases` from `model/gen_cases.py`).
