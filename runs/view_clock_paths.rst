Clock tree paths of the top's views
===================================

The top's Liberty views of run
``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b``, written by
``write_timing_model`` through ``scripts/tile_views.tcl``, gave ``clk`` a
``min_clock_tree_path`` of 241.0 ps at SS above its ``max_clock_tree_path`` of
166.6 ps. The same held at TT and FF and for the falling edge. ``pclk`` and the
tile's own ``clk`` read as expected. The cause was traced on the same
database and SPEF, and the views are now written with the tiles' own trees in
the longest path.

Cause
-----

OpenSTA's timing-model writer (``MakeTimingModel::findClkTreeDelays`` and
``makeClkTreePaths`` in ``search/MakeTimingModel.cc``) asks ``ClkLatency`` for
the clock's delays with the internal latency included. For each pair of clock
edge and edge at the register, it keeps the register clock pin with the
smallest latency in the early analysis and the one with the largest in the
late analysis, where the latency is the network latency to the pin plus the
pin's own ``min_clock_tree_path`` or ``max_clock_tree_path`` from its Liberty
cell. A tile's ``clk`` is such a pin, with 97.6 and 119.6 ps at SS. The writer
then puts only the network latency of the chosen pin into the view, without
that pin's own tree. The figures are read with every derate set aside, since
the writer sets derates, port delays, loads and source latency aside, and
without the clock port's driving cell, which ``VIEW_IDEAL_INPUTS`` skips.

The min figure is therefore the clock arrival of the earliest register of the
top in the early analysis. The max figure is the network latency to the clock
pin of ``u_tile_4``, chosen because that pin plus the tile's own tree is the
latest arrival of the block, but written without the tree. The inversion is
thus neither a rise and fall effect nor a corner or driving-cell effect, and
the early and late sides are each the right analysis. It comes from the
network latency being written where the choice was made on the whole
latency. In the tile, which holds no macro, and on ``pclk``, which clocks no
tile, both are the same.

Figures at SS, rising edge, derates set aside and the clock ports undriven.
The min rows and the earliest tile pin are early arrivals, the others late:

=================  ===============================================================  =======  ========  =======
figure             clock pin                                                        network  own tree  latency
=================  ===============================================================  =======  ========  =======
``clk`` min        ``u_derotator/g_symbol[0].u_symbol/q_held_sum[3]$_DFF_P_/CLK``   240.99   0         240.99
``clk`` max        ``u_tile_4/clk``                                                 166.62   119.55    286.17
latest register    ``u_derotator/g_symbol[6].u_symbol/i_held_sum[11]$_DFF_P_/CLK``  280.67   0         280.67
earliest tile pin  ``u_tile_3/clk``                                                 154.97   97.56     252.53
``pclk`` min       ``u_apb_slave/hold_wdata[28]$_DFFE_PP_/CLK``                     48.89    0         48.89
``pclk`` max       ``u_apb_slave/rdata[28]$_SDFF_PN0_/CLK``                         55.70    0         55.70
=================  ===============================================================  =======  ========  =======

In the tile's own views the earliest register is
``g_symbol[0].g_phase[3].u_rot/squared_distance[5]$_SDFF_PP1_/CLK`` (97.56 ps)
and the latest ``u_weights/g_bank[1].g_entry[14].value[5]$_DFF_P_/CLK``
(119.55 ps).

The figures were reproduced in a session that reads the libraries, database,
constraints and SPEF as ``scripts/tile_views.tcl`` does at the slow corner
(``VIEW_IDEAL_INPUTS``, with the database, SPEF and route ``vars.tcl`` of the
run above), followed by::

    write_timing_model -library_name cpr_top_slow -cell_name cpr_top build/view-trace/trace/cpr_top_slow.lib
    unset_timing_derate
    report_clock_latency -clocks clk -include_internal_latency -digits 3
    report_path -min -format full_clock_expanded -digits 3 [get_pins {u_derotator/g_symbol[0].u_symbol/q_held_sum[3]$_DFF_P_/CLK}] rise
    report_path -max -format full_clock_expanded -digits 3 [get_pins u_tile_4/clk] rise
    get_property [get_pins {u_derotator/g_symbol[6].u_symbol/i_held_sum[11]$_DFF_P_/CLK}] arrival_max_rise

The view written in that session was the same file as the one of the run.
The latency report names the same pins and figures as the view::

    rise -> rise
        min     max
      0.000   0.000 source latency
    240.992         network latency u_derotator/g_symbol[0].u_symbol/q_held_sum[3]$_DFF_P_/CLK
            166.617 network latency u_tile_4/clk
      0.000 119.552 internal clock latency
    ---------------
    240.992 286.169 latency

and the late path to the tile's pin ends as::

     20.197  164.158 ^ clk_tap_column_0/Y (BUFx12f_ASAP7_75t_SL)
      2.459  166.617 ^ u_tile_4/clk (cpr_tile)

The falling edge gives 265.30 ps at ``u_map_slicer/set0_q[24]$_SDFFE_PN0P_/CLK``
and 182.44 ps plus 128.69 ps at ``u_tile_4/clk``. The same report without
``-include_internal_latency`` gives a latest arrival of 263.70 ps at
``u_unwrap/offset[1]$_SDFFE_PN0P_/CLK``, while 1,004 of the top's ``clk``
registers and the read clocks of both delay SRAMs arrive later by
``arrival_max_rise``. That report was not traced further and should not be
read on the top without the option.

Correction
----------

``scripts/tile_views.tcl`` now sets the derates aside after
``write_timing_model``, reads ``report_clock_latency
-include_internal_latency`` for each clock and rewrites each clock tree path
of the clock's pin with the latency of the register that the report names.
It stops when the network latency of that register differs from the figure
the writer wrote, since the two would then have chosen different registers.
It then stops on any clock pin whose shortest path lies above its longest.

The top's views were written with it into ``build/view-trace/views`` from the
run above, and the tile's into ``build/view-trace/tile_views`` from tile run
``728921ea89ce``. Against the views of the run, only the four ``clk``
``max_clock_tree_path`` values of the top changed. The tile's three Liberty
views and both LEF views came out the same.

``clk`` of the top in ps, rise and fall:

======  ===============  =================  ===============
corner  min tree path    max tree path      max as written
                                            before
======  ===============  =================  ===============
SS      240.99, 265.30   286.17, 311.14     166.62, 182.44
TT      198.02, 212.25   237.83, 253.80     139.64, 150.90
FF      175.93, 183.75   214.04, 226.07     126.06, 135.13
======  ===============  =================  ===============

The own tree in the max figure is the tile view's ``max_clock_tree_path`` of
the same corner (119.55, 98.19 and 87.98 ps on the rising edge).

Checks
------

The checks of ``scripts/tile_views.tcl`` were run in tclsh on its own
procedures with bad inputs (``build/view-trace/faults.tcl``). All five
stopped:

- the views of the run above, on the shortest path above the longest
  (``clk positive_unate cell_rise min_clock_tree_path 240.99194 lies above
  max_clock_tree_path 166.61725``),
- a latency report naming another network latency than the view's,
- a pin without clock tree paths,
- a latency report without a latency,
- a latency report block with one network latency.

``scripts/integration_tables.py`` now stops on a view whose shortest tree
path lies above its longest. On the views of the run it stopped with
``cpr_top_slow.lib gives clk a min_clock_tree_path of 240.99194 ps above its
max_clock_tree_path of 166.61725 ps``, and on the corrected views it wrote the
tables with only the insertion rows of the top's ``clk`` and the caption
changed (SS 241 and 286.2 ps, TT 198 and 237.8 ps, FF 175.9 and 214 ps).

``make views-readback`` was run on the corrected views of both levels, with
``TOP_VIEWS``, ``TILE_VIEWS``, ``READBACK_WORK``, ``TOP_FINAL_RESULTS``,
``TOP_TILE_VIEWS`` and ``TILE_RESULTS`` given on the command line. Both
levels passed with the 46 groups and figures of the read-back record
(largest remainder 6.2 ps, the top's ``scan_out`` at setup)::

    VIEW READBACK PASS cpr_top, allowance 10 ps, logs in build/view-trace/readback/cpr_top
    VIEW READBACK PASS cpr_tile, allowance 10 ps, logs in build/view-trace/readback/cpr_tile

``make views-readback-faults`` with the same settings caught every planted
fault as before, the driving cells at 15.3 ps, the scaled arcs at 129.2 and
46.1 ps and both missing views. The driving-cell fault writes its views with
the changed script, and its log shows the same rewrite with the driver
(182.07 ps on ``clk`` written, 301.62 ps after).

The read-back cannot see these figures. Under an ideal clock OpenSTA takes a
macro's clock tree path off its clock-to-output arcs, and the harness puts
the same figure back as latency on the view's clock pin, so only the split of
the arrival changes (at ``out_phase[6]`` at SS, 166.6 ps at the pin and
541.7 ps in the arc before, 286.2 and 422.1 ps now, 708.3 ps both times).

Open points
-----------

- ``make top-views`` was not run, so ``build/flow/cpr_top/views`` still holds
  the old figures, and ``doc/integration_tables.rst`` was not rewritten.
  ``make integration-tables`` stops on those views until they are written
  again.
- The mean at registers is read with the clock port's driving cell and the
  views without it. Under the views' conditions the mean over the top's own
  ``clk`` registers, midway between early and late, is 257.9 ps at SS
  against the sign-off report's 272.3 ps, and 51.9 ps against 77.7 ps on
  ``pclk``.
