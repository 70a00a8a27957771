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
`5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91`, drawn by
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
test, named in its commit.

Both levels are built at the outline sized for 58% final utilization and
both give SIGNOFF PASS. `cpr_tile` in run `6b0aacb94d69` (record
`runs/cpr_tile_outline.rst`), also with `--release`. `cpr_top` in run
`5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91` (record
`runs/cpr_top_clock_tree.rst`): 29 checks passed, setup +14.9 ps at SS and
hold +11.1 ps at FF. Its figures are those of commit `545d388`, whose flow is
the flow of this commit. The top's clock is a designed trunk and spine with a
tap for every tile column and register region, balanced after the tree and
twice more on the routed top by `make top-eco`: a first round that reads the
buffers it adds through the route's extraction and splits the east band's
long leaves, and a second that resizes clock buffers and repairs hold on the
first round's extraction. Its skew is 30.1 ps at SS and 27.4 ps at FF against
the 44 ps bar.

`signoff run --release` gives SIGNOFF PASS on both levels (build folders
`build/signoff/cpr_tile.release` and `build/signoff/cpr_top.release`). The
project's own pending list is not empty (below), so release 1.0 is not
declared. On the final layouts, flat timing of both netlists
(`make flat-timing`) passes at SS and FF in both modes (hold +11 ps at FF,
+44 ps into the tiles and +26 ps out of them), and the scan shift simulation
of the top's final netlist (`make scan-top`) shifted its 8 chains (14,027
scan flip-flops, the tiles' included) with `SCAN PASS`.

Open: the mean clock insertion of the top is 341.3 ps at SS against the
project's own bar of 296 ps. The tiles' clock pins are reached at about 197
ps and the tile's own tree adds 145 ps, and every region is padded to the
latest. It stands in `signoff/pending` with four attempts.

Known weaknesses:

- Mutants that change nothing at the ports of either level stay listed: the
  south delay SRAM's write enable stuck at 1 (an entry written on an idle slot
  is never read) and the lost history reset of one window sum in the tile
  (its stale metrics leave the window before any new block reaches it). The
  lost reset of `res_valid` is caught by a one-cycle core reset in the bench
  (`runs/bench_regress.rst`).
- Sign-off's bench may not look inside the design, so the assertions on the
  tiles' ports (full-rate loads, reset outputs, the swap on the marked block)
  run only in `make bench-tiles` and `make regress`, which bind a checker into
  every tile.
- The repair rounds on the routed top cannot extract inside their own
  session (an extraction there broke the router's wires). The first round
  therefore edits the route's extraction for the buffers it puts ahead of
  the taps and reads the buffers it adds elsewhere (leaf splits, SRAM clock
  buffers, hold buffers) without wires; the second round reads them
  extracted and only resizes. Its own hold repair reads its new hold buffers
  without wires; it added none on the final top.
- The builder's leaves of up to 60 registers within 80 um were too long in
  the east band (83 ps of clock slew at TT before the split); the split is
  made on the routed top rather than by smaller leaves in the tree.
- The cell breakdown (`runs/cells_by_class.rst`) measured three cuts that were
  not applied: flat synthesis of the top (about 4,400 cells fewer at
  placement), hold repair of scan inputs to a 10 ps margin (about 1,000 at the
  top and 800 in the tile) and flat synthesis of the tile (about 1,700).
- The workload power from OpenSTA overstates the logic, since it propagates
  the registers' activity through gates as if their inputs were independent
  (`runs/power.rst`). Sign-off's own power figures are in `runs/signoff.csv`.
- DRC runs on sign-off's sample of the windows.
- Region-latency code is shared by the tree's hook and the repair rounds
  (`scripts/clock_regions.tcl`); the SRAM and leaf handling of the rounds
  lives in `scripts/top_eco.tcl` only.

## Release

Release 1.0 is not declared (`doc/release_notes.rst`). Its exit criteria
stand as follows:

| criterion | state | run |
|---|---|---|
| both levels signed off in both modes, `signoff run --release`, pending list empty | tile: SIGNOFF PASS with `--release` (run `6b0aacb94d69`); top: SIGNOFF PASS (run `5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91`), also with `--release` (30 checks, the record compared) | `build/signoff/cpr_tile.release`, `build/signoff/cpr_top`, `build/signoff/cpr_top.release` |
| shadow bank rewritten at full rate while all eight ports read, the swap on the marker, bit-exact | the bench's `bankswap` run passes in sign-off; the full-rate writes, the read ports and the swap edge are asserted in every tile by `make bench-tiles` | `runs/bench_regress.rst` |
| eight symbols per cycle, exactly 28 cycles, over at least 1,000,000 symbols | `make regress`: 262,144 blocks (2,097,152 symbols) over eight seeds, bit-exact, 8.0 symbols per cycle, 28 and 28 cycles | `runs/bench_regress.rst` |

The hand-off views of both levels are written by `make tile-views` and
`make top-views`, with a scan chain file each, and were read back against
the final layouts (`runs/view_readback.rst`, `VIEW READBACK PASS` on both
levels). The integration manual (`doc/integration.rst`) takes its figures
from the generated tables (`doc/integration_tables.rst`, from the final
runs), and the power report (`runs/power.rst`) is of the final layouts.

A `make signoff` from a clean checkout of commit `545d388` into an empty
`build/` (183 minutes, record in `runs/index.rst`, section "Clean-checkout
rebuild") rebuilt the tile to its recorded digest and the final top to the
recorded database (`6_final.odb` byte for byte, routed DEF digest equal),
with SIGNOFF PASS on both and the figures of this README. It ended with exit
status 2 from two steps: the top's target check on the mean insertion (open,
above) and the top's digest check, whose record was added after `545d388`.

## Targets and results

Figures are from tile run `6b0aacb94d69` and top run
`5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91` (commit
`545d388`), as sign-off and the target checks measured them.

| target | required | measured | source |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.0 | bench `workload`, `make regress` |
| latency | exactly 28 cycles | 28 min, 28 max | bench `workload`, `make regress` |
| function | bit-exact against the model | 9 of 9 runs; 262,144 blocks over 8 seeds; coverage 100% of lines and branches at both levels | sign-off bench, `make regress` (`runs/bench_regress.rst`) |
| mutants | 26 of 30, 14 of 20 control | top 29 of 30, 20 of 20; tile 30 of 30, 19 of 20 | sign-off mutants |
| tile setup at SS, 888 ps | slack >= 0 | +23.6 ps (func), +4.59 ns (shift) | tile sign-off |
| tile hold at FF | slack >= 0 | +15.3 ps | tile sign-off |
| top setup at SS, 888 ps | slack >= 0 | +14.9 ps (func), +311.1 ps (shift) | top sign-off |
| top hold at FF | slack >= 0 | +11.1 ps (both modes) | top sign-off |
| top port-register skew | within 44.4 ps of the mean | 12.7 ps at SS, 0 of 321 port registers over | top sign-off |
| clock-pin slew at TT | at most 60 ps | tile 49.2 ps; top 48.3 ps | both sign-off runs |
| tile static IR drop | at most 1.0% | 0.68% | tile sign-off |
| top static IR drop | at most 2.0% | 1.38% VDD, 1.80% VSS | top sign-off |
| tile utilization | 58% on the final tile | 58.1% (57 to 59% held) | `make tile-final-check` |
| outline | about 2:1, west to east | tile 63.67 x 76.14 um (4,848 um2, goal 5,000); top 354.24 x 177.12 um (62,743 um2, goal 64,600), 2.00 | both sign-off runs, target checks |
| channels between tiles | at most 12 um | 11.88 um (middle), 4.30 to 4.35 um (within a row) | `make top-final-check` |
| routing layers | tile to M6, top to M7 | tile signal to M6; top signal to M7, supply on M8 and M9 | both sign-off runs |
| SLVT share | at most 32% | tile 2.5%, top 0.1% | target checks |
| clock skew | at most 44 ps at SS and FF (own bar) | tile 19.9 / 16.9 ps; top 30.1 / 27.4 ps over its registers, SRAM clock pins and the tiles' registers | target checks |
| clock insertion | mean at most 296 ps (own bar) | tile 180.1 ps; top 341.3 ps (**miss**) | target checks, SS |
| hold buffers at the top | as few as the clock allows | 2,932 (3,442 with the builder's tree) | `make top-cells` |
| DRC and LVS | clean | 0 judged markers and clean at both levels | sign-off drc, lvs |
| tile size | planned 20,300 cells, within 10% | 20,337 placed | `make tile-final-check` |
| top size | planned 30,700 own cells, within 10% | 30,773 placed | `make top-final-check` |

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
demonstration, `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the short regression (`make regress-short`, 16,384 blocks) and
the sign-off bench's runs with a checker bound into every tile
(`make bench-tiles`); and, one level after the other, the tile flow through
placement with its placement and target checks, their planted faults and
`signoff run --early` on the placed tile, then the top's synthesis and
floorplan with `signoff run --early` on the top floorplan and the planted
faults of the top's scripts.

`make signoff` rebuilds both levels to GDS, the top through its two rounds
of clock balance and hold repair on the routed database (`make top-eco`), runs the command on
each and then the project's own scripts: target checks, the top's clock
latency by region, the layout digests against `runs/layout_digests.txt`, the
hand-off views with their scan chain files, the integration tables, the long
regression, the four-state reset check, scan shift simulation on both final
netlists and flat timing. `make power` and `make views-readback` report the
power and read the views back (`runs/power.rst`, `runs/view_readback.rst`).
`make tile-cells` and `make top-cells` count each level's cells by class and
stage. `make cases` regenerates `tests/cases` from `model/gen_cases.py`.
