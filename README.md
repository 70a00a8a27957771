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

The picture shows the routed top (run `80c579306422-5ff077f6e60f`, drawn by
`scripts/top_layout_picture.py`): the eight tiles in two rows about the middle
channel, the narrow west band on the left and the east band with the SRAMs on
the right. `runs/cpr_top_placed.png` shows the placed top by unit, and
`runs/cpr_tile_final.png` the routed tile.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them are
in `doc/design_review.rst`. Run records are in `runs/`.

## Status

`cpr_tile` is signed off: its whole `signoff` run gives SIGNOFF PASS (run
`b329ca02599f`, record `runs/cpr_tile_route.rst`). `cpr_top` has been taken
through the clock tree and routing to GDS (run `80c579306422-5ff077f6e60f`,
record `runs/cpr_top_route.rst`). Its sign-off run without DRC ended with
every failing check on the pending list, and DRC run alone was open as well:
every miss stands in `signoff/pending` with its figure and cause. The design as a
whole is therefore **not signed off**. The main open items are the top's
static drop (8.3% on VDD and 12.1% on VSS against 2%, a grid fault that needs
M8 pairs across the east band), the port-register skew of the core reset synchronizer, three
unbuffered scan ports, one slew pin each for data and clock, 81 M7 width
markers in DRC, a hold miss at the tile boundary in flat timing, and the scan
shift simulation on the top's final netlist. The RTL is not frozen yet.

Figures are from the runs named below. After the top run, the shift
constraints were changed to time `scan_en` against `clk` alone, and a
`signoff --only slack` run on the same layout then met setup and hold in both
modes at every corner (see `runs/cpr_top_route.rst`).

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.0 | bench `workload` |
| latency | exactly 28 cycles | 28 min, 28 max | bench `workload` |
| function | bit-exact against the model | 9 of 9 runs pass, coverage 100% of lines and branches | `signoff --only bench,coverage` |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 20 of 20; tile passes | `signoff --only mutants` |
| tile setup at SS, 888 ps | slack >= 0 | +26.9 ps (func), +4.61 ns (shift) | tile sign-off `b329ca02599f` |
| tile hold at FF | slack >= 0 | +16.2 ps | tile sign-off `b329ca02599f` |
| top setup at SS, 888 ps | slack >= 0 | +20.6 ps (func), +415 ps (shift) | top `80c579306422-5ff077f6e60f`, `signoff --only slack` |
| top hold at FF | slack >= 0 | +12.4 ps (func) | top `80c579306422-5ff077f6e60f` |
| flat timing across the levels | slack >= 0 | hold -41 ps at FF at the tile outputs | `make flat-timing` |
| tile static IR drop | at most 1.0% | 0.72% | tile sign-off |
| top static IR drop | at most 2.0% | 8.27% VDD, 12.07% VSS | top sign-off |
| tile utilization | 58% | 58% at the floorplan, 64.1% after the tree and repair | tile sign-off |
| channels between tiles | at most 12 um | 11.9 um (middle), 4.3 um (within a row) | top placement `152443f733ef` |
| outline | about 2:1, west to east | 341.28 x 170.64 um, 2.00 | top placement |
| routing layers | tile to M6, top to M7 | tile signal to M6; top signal to M7, supply on M8 and M9 | both sign-off runs |
| SLVT share | at most 32% | tile 2.1% | tile sign-off |
| tile DRC and LVS | clean | 0 and clean | tile sign-off |
| tile size | about 26,000 cells (estimate) | 20,293 placed | tile sign-off |
| top size | about 19,000 own cells (estimate) | 30,841 placed after routing | top `80c579306422-5ff077f6e60f` |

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

`make signoff` rebuilds both levels to GDS, runs the command on each and then
the project's own scripts (four-state reset check, scan shift simulation on
both final netlists, flat timing, target checks). It takes a few hours.
`make cases` regenerates `tests/cases` from `model/gen_cases.py`.
