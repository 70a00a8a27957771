Cells by class and stage
========================

Every cell of a level is given the class that explains it and the stage that
added it by ``scripts/report_cells.py``. It reads the stage databases of one
run (``1_synth``, ``2_floorplan``, ``3_3_place_gp``, ``3_4_place_resized``,
``3_place``, ``4_cts``, ``5_1_grt`` and ``6_final``), the synthesized netlist
and the flow's logs. The runs are the signed-off tile ``b329ca02599f`` and the
top ``44affc83f289``, ``44affc83f289-dadec2a1473a`` and its hold repair
``44affc83f289-dadec2a1473a-eco-3de172cad9b6``. Counts leave out fill, tap and
decap cells, the tiles and the SRAMs.

Cells present at synthesis keep their class through the flow. Registers, tie
cells and logic are told apart by master. An inverter driven by a flip-flop is
counted as a register-output inverter, since every flip-flop is mapped to
``DFFHQN`` and the flow forbids ``DFFHQx4``. A buffer between an input and an
output port of a kept module is a boundary buffer (Yosys ``insbuf``), and
every other buffer comes from the ABC mapping script. A cell that first
appears at a later stage is classed by its name prefix and must be explained
by a summary line of that stage's log (``RSZ-0042`` for tie copies,
``RSZ-0027``/``RSZ-0028`` for port buffers, ``GPL-0109`` for the
timing-driven placement buffers, ``RSZ-0040``/``RSZ-0045`` for setup repair,
``RSZ-0032`` for hold, ``CTS-0018`` for the tree). The report fails on a cell
of no known prefix, on a missing database or log and on a log without the
expected line.

Units are the instances below the level (``u_rot`` stands for the eight
rotation units, ``u_window`` for the four window sums). A cell takes the unit
from its name where the name holds one, which covers kept modules and the
registers of flattened ones. Other cells, most of the inserted buffers among
them, take the unit that most of their loads belong to, then that of their
drivers. Clock tree cells are counted apart. In the tile 16,997 cells were
attributed by name, 3,006 by loads and 22 by drivers, at the top 26,877 by
name and 4,124 by loads. No cell needed the fallback by location.

Tile
----

==================================  =========  =========  ==========  ======  ==========  ======  ======
class                               synthesis  floorplan  global pl.  resize  clock tree  grt     final
==================================  =========  =========  ==========  ======  ==========  ======  ======
registers                           1,482      1,482      1,482       1,482   1,482       1,482   1,482
logic                               14,350     14,350     14,350      14,350  14,350      14,350  14,350
register-output inverters           380        380        380         380     380         380     380
other inverters                     863        863        863         863     863         863     863
boundary buffers (insbuf)           40         40         0           0       0           0       0
mapping buffers (ABC)               1,176      1,172      0           0       0           0       0
tie cells                           2          0          0           0       0           0       0
tie copies, one a load              0          8          8           8       8           8       8
port buffers                        0          0          72          72      72          72      72
timing-driven placement buffers     0          0          1,582       1,581   1,581       1,581   1,581
setup repair buffers and clones     0          0          0           29      103         179     179
clock tree buffers and load cells   0          0          0           0       268         268     268
hold buffers                        0          0          0           0       1,090       1,110   1,110
total                               18,293     18,295     18,737      18,765  20,197      20,293  20,293
==================================  =========  =========  ==========  ======  ==========  ======  ======

The floorplan swaps 1,450 flip-flops to ``SDFH`` and removes the two ties and
four buffers that drove ``scan_out``. Global placement removes all 1,212
synthesis buffers (``RSZ-0026``) before it buffers again. The current tile
run ``6b0aacb94d69`` at the larger outline reads the same at synthesis and
ends at 20,337 cells, with 1,598 placement buffers, 210 setup repair cells,
174 clock cells and 1,200 hold buffers.

==============  =========  =====================  =========  =====  ======  =====  =====
unit            synthesis  kept from synthesis    placement  setup  clock   hold   final
==============  =========  =====================  =========  =====  ======  =====  =====
``u_rot``       14,056     13,112                 1,031      162    0       388    14,693
``u_weights``   2,024      1,834                  521        13     0       365    2,733
``u_window``    1,652      1,609                  22         0      0       174    1,805
``u_min``       357        345                    1          0      0       18     364
``u_coef``      133        109                    5          2      0       21     145
own registers   66         66                     50         2      0       144    262
clock tree      0          0                      0          0      268     0      268
output ports    5          0                      23         0      0       0      23
==============  =========  =====================  =========  =====  ======  =====  =====

The placement column holds the timing-driven placement and port buffers,
``u_coef`` has the tile's eight tie copies in addition.

Top
---

==================================  =========  =========  ==========  ======  ==========  ======  ======
class                               synthesis  floorplan  global pl.  resize  clock tree  grt     final
==================================  =========  =========  ==========  ======  ==========  ======  ======
registers                           2,433      2,433      2,433       2,433   2,433       2,433   2,433
logic                               19,149     19,149     19,149      19,149  19,149      19,149  19,149
register-output inverters           1,580      1,580      1,580       1,580   1,580       1,580   1,580
other inverters                     965        965        965         965     965         965     965
boundary buffers (insbuf)           32         32         0           0       0           0       0
mapping buffers (ABC)               1,929      1,925      0           0       0           0       0
tie cells                           190        0          0           0       0           0       0
tie copies, one a load              0          1,849      1,845       1,845   1,845       1,845   1,845
port and scan port buffers          0          0          413         413     413         413     413
timing-driven placement buffers     0          0          1,096       1,096   1,093       1,093   1,093
design-rule repair buffers          0          0          0           17      18          56      56
setup repair buffers and clones     0          0          0           0       17          25      25
clock tree buffers and load cells   0          0          0           0       328         328     328
hold buffers                        0          0          0           0       2,942       3,441   3,442
total                               26,278     27,933     27,481      27,498  30,783      31,328  31,329
==================================  =========  =========  ==========  ======  ==========  ======  ======

The hold buffer count comes from the databases. The logs report fewer
(``Inserted 2864 hold buffers`` after the tree, 194 after global routing),
because the resizer's counter starts again during a long repair. The
design-rule repair buffers are few: 17 for 7 slew violations after placement
and 38 for 42 slew violations after global routing. The largest placement
buffer tree is that of ``scan_en``, 51 buffers in the tile and 86 in the top's
current placement ``5f0f7004144c``.

=====================  =========  ===========  =========  =====  ======  =====  ======
unit                   synthesis  tie copies   placement  other  clock   hold   final
=====================  =========  ===========  =========  =====  ======  =====  ======
``u_derotator``        15,520     1,600        229        2      0       289    16,344
``u_map_slicer``       5,138      0            376        6      0       391    5,523
own registers          153        0            135        2      0       1,120  1,410
``u_selector``         907        0            73         9      0       420    1,374
``u_loader``           1,191      84           10         1      0       75     1,258
``u_strip_*``          996        0            128        43     0       470    1,509
``u_output_reg``       598        0            18         0      0       176    752
``u_apb_*``            514        6            59         11     0       170    721
``u_delay_buffer``     56         128          140        0      0       58     379
``u_feeder``           270        0            37         0      0       69     375
other units            909        3            40         1      0       204    1,049
tile and SRAM pins     18         24           34         0      0       0      74
clock tree             0          0            0          1      328     0      329
output ports           8          0            227        5      0       0      232
=====================  =========  ===========  =========  =====  ======  =====  ======

The final column counts the synthesized cells that remain, which are fewer
than at synthesis by the buffers that global placement removed.

Hold buffers by the pins at the end of their chain:

==================  ======  =====
endpoints           tile    top
==================  ======  =====
scan input (SI)     1,000   1,437
SI and logic        3       248
logic inputs        64      918
data input (D)      43      828
SRAM inputs         0       11
==================  ======  =====

At the top 690 hold chains start at an input port and 335 at a tile output.

The gap to the trial synthesis
------------------------------

The trial of `Tile trial synthesis <tile_trial.rst>`_ was a flat Yosys run
(``synth -flatten``, ``dfflibmap`` and ``abc -D 888`` on the LVT SS
libraries), kept nowhere. Run again the same way, with ``rename -wire`` after
``synth`` so that registers keep their unit in the name, it gave 13,047 cells
for the tile (13,016 without the renaming, against 13,018 recorded) and
15,469 for the top's own logic (15,723 recorded, from a recipe that is not
known exactly). Synthesis variants were run through ORFS with the flow's
settings and one change each:

=========================================  ======  ======
synthesis                                  tile    top
=========================================  ======  ======
trial, run again                           13,047  15,469
trial with the ORFS ABC script             15,062  n/a
trial mapped to ``DFFHQN``                 13,063  n/a
flow                                       18,293  26,278
flow, ``ABC_AREA = 1``                     21,564  n/a
flow, ``synth`` with its own ABC pass      19,323  n/a
flow, without the Kogge-Stone map          18,300  n/a
flow, ``SYNTH_INSBUF = 0``                 18,241  n/a
flow, ``xp`` cells allowed                 17,770  n/a
flow, ``SYNTH_MINIMUM_KEEP_SIZE = 400``    n/a     25,782
flow, flat                                 16,772  21,328
flow, flat, ``xp`` cells allowed           16,027  n/a
=========================================  ======  ======

The kept hierarchy is the largest cause. At the top every module is kept
(``SYNTH_MINIMUM_KEEP_SIZE = 0``), so the constant coefficients of the
derotator's Booth multipliers stay at module ports, with 190 tie cells that
the floorplan then copies to 1,849, one for each load, and logic that cannot
be folded: flat synthesis gives 4,950 fewer cells. In the tile the kept
rotation units, ring-weight file and phase minimum cost 1,521. The ABC speed
script of ORFS restructures for delay and buffers, which gave 2,015 more cells
than the trial's default script, and the platform's ban of ``xp`` cells costs
745. The ABC buffers alone (1,216 in the tile, 1,961 at the top) do not reach
the layout, since global placement removes them.

Cuts
----

Each variant ran in its own build folder from the flow's settings of the
current runs (tile ``6b0aacb94d69``, top ``5f0f7004144c`` and
``5f0f7004144c-345adc4f6ba8``), on 3 threads. The tile's base variant
reproduced ``6b0aacb94d69`` at placement exactly.

=========================================  ===========  ==========  ============  ===========
variant                                    stage        cells       cell area     setup WNS
=========================================  ===========  ==========  ============  ===========
tile, flow                                 placed       18,791      2,487 um2     +6.2 ps
tile, flat synthesis                       placed       17,131      2,287 um2     +5.2 ps
tile, placement keeps no resizer buffers   placed       17,859      2,460 um2     +5.7 ps
tile, both                                 placed       16,882      2,315 um2     +3.9 ps
top, flow                                  placed       27,456      n/a           +10.6 ps
top, flat synthesis                        placed       23,069      n/a           +11.7 ps
tile, flow                                 clock tree   20,218      n/a           +9.3 ps
tile, scan inputs held to 10 ps            clock tree   19,391      n/a           +9.5 ps
tile, all hold margins 10 ps               clock tree   19,346      n/a           +9.5 ps
tile, no dummy clock loads                 clock tree   20,178      n/a           +5.7 ps
top, flow                                  clock tree   30,206      n/a           +8.7 ps
top, scan inputs held to 10 ps             clock tree   29,168      n/a           +1.4 ps
=========================================  ===========  ==========  ============  ===========

Flat synthesis of the top removes 4,387 placed cells. The tie copies fall
from 1,845 to 161 (the constant pins of the tiles and SRAMs remain), the
register-output inverters from 1,580 to 1,318, and the timing-driven
placement buffers rise from 1,056 to 2,868. The instance area, macros
included, fell from 43,585 to 42,816 um2, and hold at placement with ideal
clocks moved from -12.4 to -1.8 ps. The top's floorplan and placement hooks
find instances by ``/``, so this variant ran with copies of
``flow/cpr_top/guides.tcl``, ``scan_insert.tcl``, ``scan_order.tcl`` and
``macros.tcl`` that accept ``.`` as well. In the tile, flat synthesis removes
1,660 placed cells and 8% of the cell area.

The hold buffers are set by the margin, not by short paths. The flow repairs
hold to ``HOLD_SLACK_MARGIN = 20`` ps on every path, and 1,042 of the tile's
1,173 hold buffers after the tree sit on scan-chain links (``QN`` to the next
``SI``). Repairing the functional paths at 20 ps and the scan inputs at 10 ps
afterwards cut the scan ones to 218 in the tile, where the functional ones
stayed at about 130, and from 1,317 to 86 at the top, where the functional
ones rose from 1,143 to 1,331. That is 827 cells fewer in the tile and 1,043
at the top. The tile's sign-off hold of +16.2 ps with a 20 ps margin leaves
room for 10 ps on links that stay inside a level. At the top the setup slack
after the tree fell from +8.7 to +1.4 ps with this change.

Keeping the timing-driven placement's buffers out (``GPL_KEEP_OVERFLOW = 0``)
moves the work to the repair after placement, which buffers for slew and
setup instead: 932 fewer cells in the tile but hardly less area, and with
flat synthesis it saves 249 cells for 29 um2 more area. Dropping the tree's
dummy loads saves 40 cells for 3.6 ps of setup. Neither is proposed.

The changes proposed, in order of saving:

#. Top: ``SYNTH_HIERARCHICAL = 0`` in ``flow/cpr_top/config.mk`` (in place of
   ``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 0``), with the
   instance patterns of the hooks taking either separator:
   ``{*reset_sync[/.]sync_stage_* u_apb_slave[/.]p_alive* u_apb_core[/.]c_open*}``
   in ``flow/cpr_top/scan_insert.tcl``, ``*_sync\[/.\]sync_stage_1*`` in
   ``flow/cpr_top/scan_order.tcl``, ``"^u_strip_$strip\[/.\]g_stage..."`` in
   ``flow/cpr_top/guides.tcl``, ``[split [$inst getName] /.]`` in
   ``flow/cpr_top/macros.tcl`` and in the picture groups of
   ``scripts/report_top_placed.tcl``. Measured saving 4,387 placed cells.
#. Scan inputs repaired for hold at their own margin, in
   ``flow/common/post_cts.tcl``, with ``SCAN_HOLD_MARGIN = 10`` in both
   configurations::

      set scan_inputs [get_pins -hierarchical */SI]
      set_false_path -hold -to $scan_inputs
      estimate_parasitics -placement
      repair_timing_helper
      unset_path_exceptions -hold -to $scan_inputs
      estimate_parasitics -placement
      repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose

   in place of the single ``repair_timing_helper`` after ``read_sdc``.
   Measured saving 827 cells in the tile and 1,043 at the top after the tree.
#. Tile: ``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 400``
   replaced by ``SYNTH_HIERARCHICAL = 0`` in ``flow/cpr_tile/config.mk``.
   Measured saving 1,660 placed cells and 200 um2.

At the new outline
------------------

``make tile-cells`` and ``make top-cells`` on the closed runs: tile
``6b0aacb94d69``; top ``5f0f7004144c``, ``5f0f7004144c-e1d65f0b7f64`` and its
clock balance and hold repair ``-eco-213bbf22847a`` (top, first balance); and
the final top ``5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91``
(two repair rounds, the clock read true).

======================================  ==========  ==========  ==========  ==========  ==========
class                                   tile first  tile now    top first   top, first  top final
                                                                            balance
======================================  ==========  ==========  ==========  ==========  ==========
synthesized cells kept                  17,075      17,075      24,127      24,127      24,127
tie copies                              8           8           1,845       1,845       1,845
port and placement buffers              1,653       1,670       1,506       1,467       1,467
setup and design-rule repair            179         210         81          82          82
clock cells                             268         174         328         309         320
hold buffers                            1,110       1,200       3,442       2,873       2,932
total                                   20,293      20,337      31,329      30,703      30,773
======================================  ==========  ==========  ==========  ==========  ==========

The final top's clock cells are 162 leaf and branch buffers, 68 load cells,
58 trunk, tap and pad buffers, 3 SRAM clock buffers, 15 balance buffers and
14 leaf split buffers; its hold buffers are 2,689 from the tree's repair, 184
from global route and 59 from the first repair round. The designed clock
took 569 hold buffers out of the top at the first balance (17%), and the
final top holds 510 fewer than the builder's. At the first balance 852 of
the 2,873 sat on the top's own port and scan registers and most of the rest
on scan links (not counted again on the final top), which the flow repairs to 20 ps like every other path.
The measured cuts above were not applied, and the planned sizes in the
specification are the counts of these runs.

The final layouts
-----------------

``make tile-cells`` and ``make top-cells`` on the layouts of the release,
with the SLVT clock trees: tile ``728921ea89ce`` and top
``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b`` (its
placement ``b714098595a6``, route ``b714098595a6-54f336df7485`` and both
repair rounds). The tables above and the cuts were measured on the earlier
LVT layouts and were not run again.

======================================  ==========  ==========
class                                   tile        top
======================================  ==========  ==========
synthesized cells kept                  17,075      24,127
tie copies                              8           1,845
port and placement buffers              1,682       1,504
setup repair buffers and clones         198         8
design-rule repair buffers              0           48
clock cells                             175         298
hold buffers                            1,101       2,816
total                                   20,239      30,646
======================================  ==========  ==========

The tile's clock cells are 151 tree buffers and 24 load cells, against 268
on its first LVT tree; setup repair adds 39 cells after placement, 89 at
the tree and 70 at global route. The top's clock cells are 159 tree buffers, 71 load
cells, 36 trunk and tap buffers, 3 SRAM clock buffers, 20 balance buffers
and 9 leaf split buffers of the routed top. Its hold buffers are 2,522 from
the tree's repair, 256 from global route and 38 from the repair rounds, 116
fewer than the final LVT top; 1,418 of them delay a scan input alone and 271
a data input alone. In the tile 992 of 1,101 delay a scan input alone.

Not checked
-----------

No variant went past the clock tree, so routed timing, sign-off and the scan
shift simulation of the changed netlists were not run. The scan-input margin
was measured after the tree only, and the flat top was placed, not built
further. The top variants used the copied hooks, not the flow's files. The
trial's recipe was rebuilt from its record, and the top's figure differs from
the recorded one by 254 cells. The unit attribution of a flat netlist follows
the loads of each cell, so the trial's units are approximate. Its totals are
exact.

Figures were written by ``scripts/report_cells.py`` from the runs named
above. ``scripts/report_cells_faults.py`` runs it once on the intact run and
on two planted faults, a missing final database and a log without its hold
repair line, and each fault made it fail at both levels.
