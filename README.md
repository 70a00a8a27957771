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

The picture shows the routed top (run
`44affc83f289-dadec2a1473a-eco-3de172cad9b6`, drawn by
`scripts/top_layout_picture.py`): the eight tiles in two rows about the middle
channel, the narrow west band on the left and the east band with the SRAMs on
the right, under the M8 and M9 grid drawn as outlines. `runs/cpr_top_placed.png`
shows an earlier placed top by unit, and `runs/cpr_tile_final.png` the routed
tile.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them are
in `doc/design_review.rst`. Run records are in `runs/`, with the run table in
`runs/index.rst`.

## Status

The RTL is frozen at commit `572ad6a` (`runs/rtl_freeze.rst`). From here on,
an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

Both levels give SIGNOFF PASS: `cpr_tile` in run `b329ca02599f` (record
`runs/cpr_tile_route.rst`), also when rebuilt from a clean checkout, and
`cpr_top` in run `44affc83f289-dadec2a1473a-eco-3de172cad9b6` (record
`runs/cpr_top_clock.rst`), whose figures stand in `runs/signoff.csv`. The
top's last rebuild takes the port registers from the scan ports and the
reset too, gives each SRAM its own clock buffer, and mends one hold path on
the routed database (`make top-eco`). `make signoff` ran whole on commit
`3ca5832` (78 minutes with the layouts built, record `runs/cpr_top_clock.rst`):
both sign-off runs passed, as did the four-state reset check, the scan shift
simulation of both final netlists and flat timing across the levels.

Open: the top's own target check misses its cell estimate (31,329 placed
against 19,000) and its clock skew (102.0 ps against 44 ps) and insertion
(362.2 ps against 296 ps) bars, so `signoff/pending` is not empty. Each miss
stands there with its figure and cause.

The top's layout does not rebuild exactly from the clock tree on: the clock
hook takes its port registers in an order that follows memory addresses. A
`make signoff` from a clean checkout of `3ca5832` reached the same placed top
and again gave SIGNOFF PASS at both levels, with the top's record within
bounds (hold +6.2 ps against +7.1 ps), but a different routed layout
(`runs/cpr_top_clock.rst`). The fix, sorting by name, needs a new top run.

Known weaknesses, found by the mutant runs of that sign-off: at the top, a
delay-SRAM write enable stuck at 1 survives (writes on idle slots are never
read); in the tile, the resets of the window history and of `res_valid` are
redundant, since the 16-cycle core reset flushes both. An earlier draw also
left the clock gate's test enable stuck at 0, which only the scan shift
simulation sees.

## Targets and results

Figures are from `make signoff` on commit `3ca5832`: tile run
`b329ca02599f`, top run `44affc83f289-dadec2a1473a-eco-3de172cad9b6`.

| target | required | measured | source |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.0 | bench `workload` |
| latency | exactly 28 cycles | 28 min, 28 max | bench `workload` |
| function | bit-exact against the model | 9 of 9 runs pass, coverage 100% of lines and branches at both levels | sign-off bench, coverage |
| mutants | 26 of 30, 14 of 20 control | top 96.7% of all, 100% of control; tile 100% and 90% | sign-off mutants |
| tile setup at SS, 888 ps | slack >= 0 | +26.9 ps (func), +4.61 ns (shift) | tile sign-off |
| tile hold at FF | slack >= 0 | +16.2 ps | tile sign-off |
| top setup at SS, 888 ps | slack >= 0 | +27.0 ps (func), +343 ps (shift) | top sign-off |
| top hold at FF | slack >= 0 | +7.1 ps (both modes) | top sign-off |
| top port-register skew | within 44.4 ps of the mean | 38.4 ps | top sign-off |
| clock-pin slew at TT | at most 60 ps | tile 21.0 ps; top 25.8 ps | both sign-off runs |
| flat timing across the levels | slack >= 0 | setup +17 ps (SS), hold +6 ps (FF), crossings +10 ps at least | `make flat-timing` |
| tile static IR drop | at most 1.0% | 0.72% | tile sign-off |
| top static IR drop | at most 2.0% | 0.995% VDD, 1.838% VSS | top sign-off |
| tile utilization | 58% | 58% at the floorplan, 64.1% after the tree and repair | tile sign-off, `make tile-final-check` |
| channels between tiles | at most 12 um | 11.9 um (middle), 4.3 um (within a row) | `make top-final-check` |
| outline | about 2:1, west to east | 341.28 x 170.64 um, 2.00 | `make top-final-check` |
| routing layers | tile to M6, top to M7 | tile signal to M6; top signal to M7, supply on M8 and M9 | both sign-off runs |
| SLVT share | at most 32% | tile 2.1%, top 0.3% | target checks |
| clock skew | at most 44 ps (own bar) | tile 19.3 ps; top 102.0 ps (**miss**) | target checks, SS |
| clock insertion | mean at most 296 ps (own bar) | top 362.2 ps (**miss**) | `make top-final-check`, SS |
| DRC and LVS | clean | 0 judged markers and clean at both levels | sign-off drc, lvs |
| tile size | about 26,000 cells (estimate) | 20,293 placed | tile sign-off |
| top size | about 19,000 own cells (estimate) | 31,329 placed after the hold repair (**miss** of the estimate; limit 38,000 holds) | `make top-final-check` |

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

`make signoff` rebuilds both levels to GDS, the top through its hold repair
on the routed database (`make top-eco`), runs the command on each and then
the project's own scripts (four-state reset check, scan shift simulation on
both final netlists, flat timing, target checks). From a clean checkout it
took 104 minutes on commit `76aefa4`, and 78 minutes on commit `3ca5832` with
the layouts already built.
`make tile-views` and `make top-views` write the hand-off views of the final
layouts, Liberty one corner a session (slow, typical, fast), with the LEF,
netlist, SPEF, SDC and GDS, to `build/flow/cpr_tile/views` and
`build/flow/cpr_top/views`. `make signoff` runs both.
`make cases` regenerates `tests/cases` from `model/gen_cases.py`.
