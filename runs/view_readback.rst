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
``make views-readback``). The same check had passed on the LVT layouts (top
``5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91``, tile
``6b0aacb94d69``), whose tables follow in section Results.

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
database and SPEF with the tile's views that the top was built with.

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
  capacitance. The harness runs with the driving cell and without it, and the
  layout must lie between.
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

On the final layouts ``make views-readback`` gave ``VIEW READBACK PASS`` on
both levels, with 46 groups reported. The largest remainder of a group
compared on both sides is 6.2 ps (the top's ``scan_out`` at setup), and the
hold rows of the top's ``out``, ``apb_out`` and ``scan_out`` are apart on the
optimistic side only (156.6, 56.7 and 8.9 ps), which the bound allows::

    VIEW_GROUP cpr_top slow setup scan_out: agree layout 95.2 view 101.5 ps, apart by 6.2 ps; signed-off layout 79.1 view 85.6 ps, derates cost the layout 16.2 ps (worst scan_out[2])
    VIEW READBACK PASS cpr_top, allowance 10 ps, logs in build/readback/cpr_top
    VIEW READBACK PASS cpr_tile, allowance 10 ps, logs in build/readback/cpr_tile

The tables below are those of the LVT layouts.

``make views-readback`` on the final top
``5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91`` with its
views (``make top-views``) and tile run ``6b0aacb94d69`` with its views
(``make tile-views``) gave ``VIEW READBACK PASS`` on both levels.

Top, slack in ps with derates set aside, and as signed off:

==========  ======  ======  ===========  ======  =========  =========
group       check   layout  view         apart   layout     view
                                                 signed     signed
==========  ======  ======  ===========  ======  =========  =========
in          setup   277.0   274.8-277.0  0.0     233.7      257.2
out         setup   109.3   109.5        0.2     89.6       89.8
apb in/out  setup   334.9   332.8-335.1  0.0     322.9      320.7
scan_in     setup   150.9   79.5-150.9   0.0     116.6      58.5
scan_out    setup   141.6   147.8        6.2     127.7      134.2
in          hold    62.0    62.0-63.1    0.0     35.2       52.0
out         hold    44.6    174.8        130.2   42.0       165.7
apb_in      hold    25.3    25.3-26.7    0.0     17.9       24.2
apb_out     hold    47.0    103.1        56.1    44.2       97.5
scan_in     hold    52.0    52.0-53.1    0.0     43.4       50.6
scan_out    hold    54.4    65.5         11.1    51.3       61.8
==========  ======  ======  ===========  ======  =========  =========

The hold rows of ``out``, ``apb_out`` and ``scan_out`` are apart on the
optimistic side only, which the bound allows. ``scan_en`` is held at 0 and has
no path. ``rst_n`` reads 491.2 ps in the layout and 1,170.1 ps in the view at
SS, ``presetn`` 780.5 and 960.3 ps; both are listed and not compared.

Tile at the top, slack in ps through the pins of all eight tiles:

==========  ======  ===========  ======  ======  =========  =========
group       check   layout       view    apart   layout     view
                                                 signed     signed
==========  ======  ===========  ======  ======  =========  =========
srch_data   setup   368.1-414.1  419.0   4.9     318.9      385.2
srch_valid  setup   591.4-627.8  632.6   4.8     557.4      612.8
srch_swap   setup   564.6-607.0  611.9   4.8     529.2      591.1
rst_n       setup   601.9-622.2  626.8   4.6     568.3      607.0
rw_addr     setup   610.3-616.2  621.0   4.8     576.8      600.9
rw_data     setup   538.9-571.1  576.0   4.8     502.1      553.4
rw_wen      setup   540.2-554.2  559.0   4.8     503.2      535.8
scan_in     setup   518.9-559.1  564.4   5.3     481.2      540.9
scan_out    setup   581.9-602.6  603.4   0.8     553.3      588.3
res_metric  setup   647.5-661.2  659.9   0.0     618.7      631.8
res_phase   setup   652.9-666.6  665.3   0.0     624.2      637.3
srch_data   hold    178.6-204.8  177.8   0.7     176.8      159.0
srch_valid  hold    69.4-78.7    67.6    1.8     59.6       56.6
srch_swap   hold    78.5-92.6    76.8    1.7     72.6       65.4
rst_n       hold    68.8-75.2    67.1    1.8     56.0       56.2
rw_addr     hold    79.8-82.8    77.6    2.2     63.4       66.2
rw_data     hold    105.3-114.9  103.5   1.9     93.9       90.8
rw_wen      hold    109.8-115.3  107.9   1.9     94.3       94.9
scan_in     hold    113.2-131.8  120.2   0.0     110.0      106.5
scan_out    hold    94.5-102.7   103.5   0.8     86.0       94.4
res_metric  hold    61.3-67.0    72.0    5.0     50.1       54.9
res_phase   hold    59.1-64.7    70.5    5.8     47.9       53.4
==========  ======  ===========  ======  ======  =========  =========

The largest remainder of a compared group is 6.2 ps (the top's ``scan_out``
at setup), within the allowance of 10 ps. ``scan_en``, ``res_valid`` and
``tile_index`` have no timed path at the top. The tile's views that the top
was built with (``build/views/cpr_tile``, written from the same database by
the top's flow) were not compared against these in this run.

What the views leave out
------------------------

The signed-off columns show what a consumer of the views does not see.

- At SS the tile's views read up to 66 ps better than flat timing at
  ``srch_data``, and the top's view 24 ps better at ``in``. Both are the
  derates and, for the tile, the slew at its pins, where the view assumed an
  ideal transition. The top's own timing with the tile's views therefore
  reads the tile boundary optimistically, which flat timing covers.
- Hold at the outputs reads up to 130 ps better in the views, which keep only
  the latest clock-to-output time.
- The reset budgets cannot be read from the views.
- Both levels' Liberty views list ``VDD`` and ``VSS`` as signal inputs, which
  the harness leaves open.

Planted faults
--------------

A copy of each level's views with the clock-to-output arc of one pin 20%
slower in the slow view must fail on that pin's group, and the same copy
without the slow view must fail as missing (``make views-readback-faults``,
``scripts/view_readback_fault.py``). On the final layouts' views both
failed as expected::

    VIEW_GROUP cpr_top slow setup out: DISAGREE layout 109.3 view -22.9 ps, apart by 132.2 ps
    VIEW READBACK FAIL missing file build/readback/fault_cpr_top/views/cpr_top_slow.lib
    VIEW_GROUP cpr_tile slow setup res_metric: DISAGREE layout 647.5 to 661.2 view 602.2 ps, apart by 45.3 ps
    VIEW READBACK FAIL missing file build/readback/fault_cpr_tile/views/cpr_tile_slow.lib

Not checked
-----------

- The shift mode, hold at SS and setup at FF, and the typical views.
- The reset groups, listed above.
- A failure on an unparsed line, which the check has but no planted fault
  shows.
- A harness of the tile under its own budgets. The tile is read at the top
  only.
