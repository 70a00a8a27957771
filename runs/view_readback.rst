Hand-off views read back
========================

The hand-off views of both levels were read back in OpenROAD and OpenSTA and
timed against the layouts they were written from: the top's views
(``build/flow/cpr_top/views``) against the final top
``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b``, and the
tile's views (``build/flow/cpr_tile/views``) against tile run
``728921ea89ce`` as it stands in the top. Setup is read at SS and hold at FF,
in the functional mode, one corner a session, for each port group. Both
levels agree within the bound below (``scripts/view_readback.py``,
``make views-readback``), with the top's views of commit ``8123937``.

The top's views written before that commit were wrong by the clock port's
driving cell: ``scripts/tile_views.tcl`` followed the constraints'
``set_driving_cell`` with ``set_input_transition 0``, which OpenSTA does not
take as removing the driving cell, so ``write_timing_model`` counted the
``BUFx2_ASAP7_75t_R`` at ``clk`` and ``pclk`` into every arc (the view's
longest clock tree path at SS 182.1 ps on ``clk`` and 82.4 ps on ``pclk``,
166.6 and 55.7 ps without). The read-back did not see it, since its
reference, the layout under the same constraints, had the same driver on the
clock port. The views are now written with the constraints'
``set_driving_cell`` skipped, and the read-back leaves the clock ports
undriven on both sides (section Method); the old way of writing the views is
one of its planted faults.

Method
------

The top's views are one macro instance in a harness netlist with a port of
the same name on every pin, linked against the LEF and the Liberty view, under
``constraints/cpr_top_func.sdc``. First the LEF pins, the Liberty pins and the
ports of the level's netlist must be the same 417 signals (73 for the tile).
The harness has no registers, so the budgets count from the clock edge, while
the top's own constraints count them from the register nearest the mean clock
arrival. That register's arrival in the layout is therefore put on the clock
as ideal latency, the late arrival for setup and the early one for hold, as
OpenSTA takes them for both ends of a path. Under an ideal clock OpenSTA takes
the view's clock-tree-path delays off its arcs, so the view's clock pin gets
those delays as its latency. The reference is the top's own timing, from its
database and SPEF with the tile's views that the top was built with. The
views count from the clock pins, so both sides leave the clock ports without
a driving cell and with an ideal transition; the data inputs are driven by
the constraints' cell in one pair of sessions (``layout``, ``harness``) and
left undriven in the other (``layout_ideal_inputs``,
``harness_ideal_inputs``), each harness with the reference latency of its
own layout session. Each session prints how many ports it left undriven, and
a session whose constraints drive no clock port fails.

The tile's views are read at the top itself, in place of the tile's netlist,
since its timing as it stands there depends on the top's drivers, loads and
clock arrival. The reference is flat timing (top and tile netlists with both
SPEF files, as in ``scripts/flat_timing.tcl``), through the pins of all eight
tiles.

Bound
-----

The bound follows from what the views leave out.

- Derates. ``write_timing_model`` sets every derate aside while it writes a
  view, the 5% on every cell and net and the 10% on the SRAMs' typical-only
  views alike. Both sides are therefore compared with every derate set aside,
  and the derates' cost to the layout is reported beside it.
- The input driving cell. The top's views are written without it, so at the
  level above the driving cell sees the port's net as the view's lumped pin
  capacitance. Layout and harness run with the driving cell on the data
  inputs and without it, and the two ranges must meet. The clock ports are
  undriven on both sides, since the integrator's tree drives the clock pin.
- Input transitions. Both levels' views are written with an ideal transition
  at every input, the clock's included, and their checks are scalars. Flat
  timing is run as routed and with an ideal transition at the 416 first cells
  behind the tile pins, and the view must lie between.
- Clock-to-output times. A view holds one, the latest, so hold at an output
  reads optimistic in the view and is bounded on one side only.

What remains is an allowance of 10 ps for the wire's slew behind an ideal
input and the lumped pin capacitance. The largest remainder seen on the
final layouts is 6.2 ps.
The two resets are bounded by ``set_max_delay -ignore_clock_latency``, which
the view's checks cannot follow because they hold the capturing register's
clock latency, so these groups are listed and not compared. A check fails on a
group outside the bound, a group with paths on one side only, a missing view,
file or figure, views recorded for another run than the layout, an unparsed
line or a session that does not finish.

Results
-------

``make views-readback`` on the final layouts, with the top's views of commit
``8123937``, gave ``VIEW READBACK PASS`` on both levels, with 46 groups
reported. The largest remainder of a group compared on both sides is 6.2 ps
(the top's ``scan_out`` at setup). The hold rows of the top's ``out``,
``apb_out`` and ``scan_out`` and of the tile's ``res_metric``, ``res_phase``
and ``scan_out`` are apart on the optimistic side only (155.5, 56.0, 7.9,
6.5, 6.2 and 2.8 ps), which the bound allows::

    VIEW_GROUP cpr_top slow setup scan_out: agree layout 95.2 view 101.5 ps, apart by 6.2 ps; signed-off layout 79.1 view 85.6 ps, derates cost the layout 16.2 ps (worst scan_out[2])
    VIEW READBACK PASS cpr_top, allowance 10 ps, logs in build/readback/cpr_top
    VIEW READBACK PASS cpr_tile, allowance 10 ps, logs in build/readback/cpr_tile

Top, slack in ps with derates set aside, and as signed off (both sides'
clock ports undriven):

==========  ======  ===========  ===========  ======  =========  =========
group       check   layout       view         apart   layout     view
                                                      signed     signed
==========  ======  ===========  ===========  ======  =========  =========
in          setup   284.5-290.1  288.1-290.1  0.0     249.5      274.8
out         setup   92.0         92.2         0.2     71.5       71.7
apb_in/out  setup   334.7-340.8  338.3-341.0  0.0     322.7      326.5
scan_in     setup   171.6-197.8  154.5-197.8  0.0     142.3      137.1
scan_out    setup   95.2         101.5        6.2     79.1       85.6
in          hold    41.4-43.8    41.4-42.5    0.0     21.6       33.5
out         hold    50.6         206.2        155.5   47.7       195.4
apb_in      hold    25.1-27.6    25.1-26.5    0.0     21.7       24.6
apb_out     hold    47.6         103.6        56.0    44.9       98.0
scan_in     hold    38.2-40.9    38.2-39.5    0.0     17.3       30.5
scan_out    hold    58.7         66.6         7.9     55.4       62.8
==========  ======  ===========  ===========  ======  =========  =========

``scan_en`` is held at 0 and has no path. ``rst_n`` reads 552.7 ps in the
layout and 1,095.1 ps in the view at SS, ``presetn`` 820.6 and 931.6 ps;
both are listed and not compared.

Tile at the top, slack in ps through the pins of all eight tiles:

==========  ======  ===========  ===========  ======  =========  =========
group       check   layout       view         apart   layout     view
                                                      signed     signed
==========  ======  ===========  ===========  ======  =========  =========
srch_data   setup   504.4-553.6  557.0        3.3     468.2      533.3
srch_valid  setup   643.5-656.9  660.2        3.3     618.4      644.5
srch_swap   setup   622.6-643.1  646.4        3.3     595.9      629.8
rst_n       setup   579.7-619.3  622.6        3.3     551.4      605.4
rw_addr     setup   655.3-664.6  667.9        3.3     627.0      649.0
rw_data     setup   637.7-654.8  658.1        3.3     608.5      638.5
rw_wen      setup   555.8-599.5  602.9        3.3     522.5      580.6
scan_in     setup   562.0-594.9  596.7        1.7     532.0      578.0
scan_out    setup   618.1-631.9  632.1        0.2     595.1      619.6
res_metric  setup   662.0-668.6  666.3        0.0     639.6      644.1
res_phase   setup   682.9-689.6  687.3        0.0     661.4      666.1
srch_data   hold    122.4-147.4  121.3        1.2     124.7      106.4
srch_valid  hold    57.4-63.3    54.7         2.7     48.1       45.6
srch_swap   hold    61.5-67.7    58.9         2.6     51.6       49.4
rst_n       hold    69.9-82.4    67.5         2.4     66.3       58.1
rw_addr     hold    62.9-65.7    60.1         2.8     47.5       47.9
rw_data     hold    67.9-74.6    65.3         2.6     56.0       52.9
rw_wen      hold    89.1-99.6    86.8         2.4     79.7       73.3
scan_in     hold    96.2-111.2   103.8        0.0     92.7       92.2
scan_out    hold    80.1-85.8    88.6         2.8     71.4       80.7
res_metric  hold    67.7-71.7    78.2         6.5     57.8       64.0
res_phase   hold    57.1-61.0    67.2         6.2     47.7       53.5
==========  ======  ===========  ===========  ======  =========  =========

``scan_en``, ``res_valid`` and ``tile_index`` have no timed path at the top.
The tile's views that the top was built with (``build/views/cpr_tile``,
written from the same database by the top's flow) were not compared against
these in this run.

What the views leave out
------------------------

The signed-off columns show what a consumer of the views does not see.

- At SS the tile's views read up to 65 ps better than flat timing at
  ``srch_data``, and the top's view 25 ps better at ``in``. Both are the
  derates and, for the tile, the slew at its pins, where the view assumed an
  ideal transition. The top's own timing with the tile's views therefore
  reads the tile boundary optimistically, which flat timing covers.
- Hold at the outputs reads up to 156 ps better in the views, which keep only
  the latest clock-to-output time.
- The reset budgets cannot be read from the views.
- Both levels' Liberty views list ``VDD`` and ``VSS`` as signal inputs, which
  the harness leaves open.

Planted faults
--------------

A copy of each level's views with the clock-to-output arc of one pin 20%
slower in the slow view must fail on that pin's group, the same copy without
the slow view must fail as missing, and the top's views written with the
constraints' driving cells (``scripts/tile_views.tcl`` without
``VIEW_IDEAL_INPUTS``, which is how the views stood before commit
``8123937``) must fail (``make views-readback-faults``,
``scripts/view_readback_fault.py``). On the final layouts' views all three
failed as expected::

    VIEW_GROUP cpr_top slow setup out: DISAGREE layout 92.0 view 76.7 ps, apart by 15.3 ps
    VIEW FAULT driving cells in the top's views: caught
    VIEW_GROUP cpr_top slow setup out: DISAGREE layout 92.0 view -37.2 ps, apart by 129.2 ps
    VIEW READBACK FAIL missing file build/readback/fault_cpr_top/views/cpr_top_slow.lib
    VIEW_GROUP cpr_tile slow setup res_metric: DISAGREE layout 662.0 to 668.6 view 615.9 ps, apart by 46.1 ps
    VIEW READBACK FAIL missing file build/readback/fault_cpr_tile/views/cpr_tile_slow.lib

``scripts/tile_views.tcl`` itself stops when ``VIEW_IDEAL_INPUTS`` is set and
the constraints set no driving cell; it was seen to stop on
``constraints/cpr_tile_views.sdc``. With ``constraints/cpr_tile_func.sdc``
and ``VIEW_IDEAL_INPUTS``, the tile's fast view came out equal to the one
written from ``constraints/cpr_tile_views.sdc`` except for the ``scan_en``
arcs, which the functional constraints hold at 0.

Release 1.1
-----------

The views of the 1.1 top (run
``aa64209d0e29-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``) and of
the tile of 1.0, written by ``make top-views`` and ``make tile-views`` with
the clock tree paths of ``runs/view_clock_paths.rst``, read back with
``VIEW READBACK PASS`` on both levels and 46 groups. The largest remainder
of a group compared on both sides is 6.3 ps (the top's ``scan_out`` at
setup). The hold rows of the top's ``out``, ``apb_out`` and ``scan_out`` and
of the tile's ``res_metric`` and ``res_phase`` are apart on the optimistic
side only (135.1, 25.6, 9.3, 5.6 and 5.4 ps). The three planted faults were
caught::

    VIEW_GROUP cpr_top slow setup out: DISAGREE layout 78.7 view 63.4 ps, apart by 15.2 ps
    VIEW FAULT driving cells in the top's views: caught
    VIEW_GROUP cpr_top slow setup out: DISAGREE layout 78.7 view -46.0 ps, apart by 124.7 ps
    VIEW_GROUP cpr_tile slow setup res_metric: DISAGREE layout 648.1 to 654.7 view 600.4 ps, apart by 47.7 ps

Not checked
-----------

- The shift mode, hold at SS and setup at FF, and the typical views.
- The reset groups, listed above.
- A failure on an unparsed line, which the check has but no planted fault
  shows.
- A harness of the tile under its own budgets. The tile is read at the top
  only.
- The clock tree paths of the views. An ideal clock removes them from the
  clock-to-output arcs, so the read-back cannot see them; their cause and
  correction are in ``runs/view_clock_paths.rst``.
