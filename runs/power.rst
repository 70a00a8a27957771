Power of both levels
====================

The block was measured on the routed netlists of release 1.0, tile run
``728921ea89ce`` and top run
``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b``, and on
the top of release 1.1 with the same tile (section Release 1.1), under the
bench's sustained ``workload`` traffic. Every net takes the toggles it makes
in a gate-level simulation of the final netlists, and OpenSTA computes the
power from those toggles on the final SPEF, one corner a session (TT at
0.70 V and 25 °C, SS at 0.63 V and 100 °C). The requirements set no power
limit, so the figures are an estimate and not a target.

At TT the block of 1.0 draws 115.0 mW, and 32 instances 3.68 W; the block
of 1.1 draws 113.8 mW, and 32 instances 3.64 W.

Method
------

The bench's ``workload`` test runs at RTL under a recorder
(``scripts/power_record.sv``) that writes every input change of ``cpr_top``
and its outputs at each falling edge of ``clk``. The record is replayed
(``scripts/power_replay.sv``) into the top's final netlist with the tile's
final netlist in each of ``u_tile_0`` to ``u_tile_7``, under Verilator. The
cells are the kit's Verilog models (RVT, renamed for LVT and SLVT), except
the two flip-flops in use (``SDFHx1``, ``DFFASRHQNx1``), whose kit models
rest on UDP tables that Verilator does not read. Those two are modelled in
``scripts/gate_power_cells.v`` from their Liberty functions and start from
Q = 0, as the RTL's registers do. The SRAMs and the clock gate come from
``models/``. The replay compares every recorded output sample with the
netlists' and fails on a single mismatch. ``scan_out`` is left out of the
comparison, since the RTL ties it low and the netlists drive it from the
last flip-flop of each scan chain.

Verilator's SAIF gives wrong high times when tracing starts late, so the
window is the difference between a run to its start and a run to its end,
both traced from time 0. The window is that of the RTL
figures, from 32 cycles after the first sustained block to the last, cycles
846 to 4,909 (751,470 to 4,359,414 ps, 4,063 cycles). A third run to the end
of the record gives the whole run, which is the window of sign-off's own
figure. The SAIF holds the nets of the two netlist modules only, and the
activity files keep each net's toggles and high time under the netlist's own
name, one file for the top and one for each tile scope, with the SHA-256 of
the netlist they were simulated on.

Each session reads the level's database, SPEF and functional constraints and
sets the activity on every pin of every net with ``set_power_activity``.
``read_saif`` cannot serve here, since its lexer takes no ``/`` in a name and
the top netlist of hierarchical synthesis names most nets and instances with
one. Nets are matched by their full name with escapes removed, and no name is
split into a hierarchy, so the names with ``.`` that flat synthesis gives
take the same path. The tiles are computed flat from their own database,
once for each of the eight scopes, and the top reads the tile's view as a
macro.

A session fails on any of the following:

- an activity file simulated on another netlist than the one written with
  the database,
- a net of the layout without an entry, or an entry that names neither a net
  nor a port of the layout,
- a pin whose activity OpenSTA takes from elsewhere than the annotation,
  unless it belongs to a class below and agrees with the simulation,
- a driver with loads but no parasitics, an instance without a Liberty view,
  or an unparsed line, missing file or unfinished session.

The classes a session lists instead of annotating are these.

==================  ===========  ===========  ============================================
class               top          a tile       reason
==================  ===========  ===========  ============================================
clock network       2,971 pins   1,276 pins   OpenSTA keeps the clock's own activity on the
                                              ungated clock tree, and it matches the
                                              simulation within 1% and a duty of 0.02
unconnected         71 pins      24 pins      no net (the tree's dummy loads ``clkload*``)
no wire             9 drivers    28 drivers   unused input ports and drivers without a
                                              load, which have no wire in the SPEF
physical            91,151       23,113       fill, decap and tap cells without a view,
                    cells        cells        and without signal pins
==================  ===========  ===========  ============================================

The top has 31,099 nets and 100,730 connected pins, a tile 20,266 nets and
71,017 pins, and every net took its simulated activity. Six entries of the
top's file name a port and no net, ``scan_out[4]`` to ``scan_out[7]``, whose
nets carry other names, and the unused inputs ``apb_paddr[0]`` and
``apb_paddr[1]``. Macro outputs have no supply in their views, so the switching power of
the nets that the SRAMs and tiles drive is added from the net's capacitance
and activity. The SRAMs' and tile's views are read without their timing
groups, since OpenSTA otherwise never reaches a macro output behind a
clock-to-output arc when it sets the activity.

Release 1.0
-----------

Figures in mW for the sustained window. The tile row is the sum of the
eight tiles, which differ by their activity alone (9.64 to 9.98 mW each at
TT, 8.19 to 8.46 mW at SS). The top's SRAM column holds the nets the SRAMs
drive, and the top's total holds 0.104 mW (TT) and 0.084 mW (SS) on the nets
that the tiles drive.

======  ========  ==========  =========  ======  =====  ======
corner  level     clock tree  registers  logic   SRAMs  total
======  ========  ==========  =========  ======  =====  ======
TT      top       4.81        5.40       9.84    16.24  36.39
TT      8 tiles   12.83       20.03      45.78   none   78.64
SS      top       4.69        4.46       7.99    16.14  33.37
SS      8 tiles   12.86       16.63      37.21   none   66.71
======  ========  ==========  =========  ======  =====  ======

======  ==========  ============  ================
corner  block (mW)  tiles' share  32 instances (W)
======  ==========  ============  ================
TT      115.0       68.4%         3.68
SS      100.1       66.7%         3.20
======  ==========  ============  ================

Release 1.1
-----------

The top of release 1.1 (run
``aa64209d0e29-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``) with the
tile of 1.0, by ``make power-gate`` on the current layouts (6.5 minutes). The
replay reproduced all 4,982 recorded samples, and every session passed. The
tile rows are those of 1.0, since the tile's layout is the same.

======  ========  ==========  =========  ======  =====  ======
corner  level     clock tree  registers  logic   SRAMs  total
======  ========  ==========  =========  ======  =====  ======
TT      top       5.44        5.26       8.10    16.29  35.20
TT      8 tiles   12.83       20.03      45.78   none   78.64
SS      top       5.35        4.36       6.57    16.19  32.54
SS      8 tiles   12.86       16.63      37.21   none   66.71
======  ========  ==========  =========  ======  =====  ======

======  ==========  ============  ================
corner  block (mW)  tiles' share  32 instances (W)
======  ==========  ============  ================
TT      113.8       69.1%         3.64
SS      99.3        67.2%         3.18
======  ==========  ============  ================

The top's own cells draw 1.19 mW less than in 1.0 at TT: its logic 1.74 mW
less and its registers 0.14 mW less, with 5,330 fewer cells, and its clock
tree 0.63 mW more, with 22 more clock cells. The two were not separated
further. Over the whole run the block reads 109.46 mW with the SRAM
allowance, against sign-off's 107.87 mW (1.5%), and the top's cells 17.00
mW against 17.07 mW. ``make power-gate-glitch`` and ``make power-gate-fault`` ran on the
current layouts with the results of 1.0 (the same tile, the same glitch
ratio, every fault caught). The decap bound of ``make power-gate-fill`` is
0.42 mW at TT and 3.66 mW at SS for the block, with 63,213 decaps at the
top.

Sign-off's figure
-----------------

Sign-off's power check of the same layouts gives 108.78 mW for the top with
its tiles and SRAMs and 8.50 mW for the tile, at TT over the whole
``workload`` run. It counts each tile with the figure of its own run, which
is ``u_tile_7`` of the top's bench, and it adds the 7.0 mW that
``power.macro_mw`` of ``signoff/cpr_top.limits.toml`` gives the SRAMs on top
of their Liberty power (3 mW for each ``fakeregfile_64x64`` and 1 mW for the
``fakeram7_256x32``). On equal terms, the sustained figure plus that
allowance is 122.0 mW, 12% above sign-off's.

The difference is the window. Over the whole run, which holds 846 cycles of
reset, configuration and idle traffic before the sustained window and 73
after it, the same flow agrees with sign-off within 1.5%.

==========================  ==========  ========  =====
whole run at TT (mW)        this flow   sign-off  ratio
==========================  ==========  ========  =====
tile u_tile_7 clock tree    1.610       1.610     1.000
tile u_tile_7 registers     2.331       2.332     1.000
tile u_tile_7 logic         4.605       4.554     1.011
tile u_tile_7               8.546       8.496     1.006
top cells                   17.923      17.997    0.996
SRAMs and tile nets         16.200      15.824    1.024
block with SRAM allowance   110.345     108.785   1.014
==========================  ==========  ========  =====

The remainder has three parts. The eight tiles add up to 69.2 mW here,
against eight times ``u_tile_7`` in sign-off (68.0 mW). The nets that the
SRAMs and tiles drive (0.67 mW) count here and not in sign-off. The tile's
logic reads 1.1% higher. Sign-off's counter takes a value only once
simulated time has moved on, while the SAIF writer counts every change, but
that was not traced further.

Glitches
--------

The figures above come from a zero-delay simulation and leave glitches out.
They were measured on ``u_tile_0`` over cycles 1,000 to 1,500 at TT
(``make power-gate-glitch``). The tile's ports were recorded at RTL under the
same record and replayed into the tile's netlist under Icarus Verilog 13,
once without delays and once with the SDF that OpenSTA writes from the
tile's database and SPEF at TT. Both runs reproduced all 1,499 recorded
output samples. Icarus splits SDF instance paths at every ``.`` and ``/``,
escaped or not, so the netlist and the SDF are given plain names for these
runs, and it stops at a ``COND`` expression, so each arc keeps one delay
(the SDF's unconditional one, else its first conditional one). The inputs
change a quarter period after the clock edge, as from a register of the top.

==============  ==========  ========  =====
u_tile_0 (mW)   zero delay  with SDF  ratio
==============  ==========  ========  =====
clock tree      1.604       1.604     1.000
registers       2.510       2.638     1.051
logic           5.549       7.594     1.369
total           9.663       11.837    1.225
==============  ==========  ========  =====

The tile's nets toggled 2,611,921 times without delays and 3,544,271 times
with them (1.36 times), and no net toggled less. If the other tiles glitch
alike and the top's logic as the tile's, the block reads about 137 mW at TT
instead of 115 mW. Verilog path delays are inertial, so pulses shorter than
a cell's delay are filtered as a real gate would mostly filter them.

Not modelled
------------

- Glitches, measured on one tile above but not in the figures.
- SRAM power at SS. The SRAMs have a typical view only (0.70 V, 25 °C),
  which serves at both corners. Scaled by the square of the supply, their
  internal power at SS would be 12.3 mW instead of 15.1 mW. Scaled by the
  ratio that the kit's INVx1 shows between TT and SS (9.6 for LVT, 13.8 for
  RVT), their leakage would be 3.7 to 5.3 mW instead of 0.39 mW. Together
  that is 16.6 to 18.2 mW against the 16.14 mW counted at SS.
- Leakage of fill, decap and tap cells, which have no Liberty view. Fill and
  tap cells have no transistors in the kit's netlists. A decap's devices sit
  with source and drain on one rail, so it leaks through gates and junctions
  alone. Bounding each of its transistor pairs by the mean leakage of an
  INVx1 of the same threshold, which also has a path between the rails, gives
  at most 0.38 mW for the block at TT and 3.41 mW at SS (61,275 decaps at the
  top, 10,244 in a tile, ``make power-gate-fill``).
- Slews at the macro outputs, which are ideal once the views lose their
  timing groups.
- The output budget's 4 fF load, removed at both levels so that a net is
  counted once.
- One RC corner. The flow extracts one SPEF, which both corners read.
- Supply drop and the temperature of each cell.

Planted faults
--------------

``make power-gate-fault`` plants each fault below on the tile's TT session or
on the step named, and passes only when each fails for its own reason. It
reads the files of ``make power-gate`` and ``make power-gate-glitch``. All
were caught.

=================================================  ==================================================
fault                                              failure
=================================================  ==================================================
tile activity with ``/`` renamed to ``.``          16,256 nets have no activity
the top's activity on the tile's layout            simulated on another netlist than the tile's
the same with the tile's digest in its header      19,328 nets have no activity
an activity line with two fields                   unparsed line
a missing activity file                            no activity file
the tile's SPEF cut after half of its nets         10,119 drivers with loads have no parasitics
a SAIF file cut short                              unparsed net line
a session log without its pass line                no pass line, the session did not finish
one output bit of the record flipped               the replay does not reproduce the recorded outputs
a netlist with ``DFFHQNx1`` (a UDP kit model)      no model for ``DFFHQNx1_ASAP7_75t_L``
a layout without decaps, for the decap bound       no fill, decap or tap cells
the glitch run's VCD cut short                     not a window of 444,000 ps
the SDF with the layout's names, under Icarus      SDF ERROR, submodule not found
=================================================  ==================================================

Commands
--------

The layouts are make variables (``POWER_GATE_TOP``, ``POWER_GATE_TILE``,
their ``vars.tcl`` and the tile views), current by default. The ``-1.0``
targets set the release 1.0 paths. The figures come from the runs below,
each with 4 cores at most.

===============================  =======  ==========================================
command                          minutes  result
===============================  =======  ==========================================
``make power-gate-1.0``          6.3      0 mismatches in 4,982 samples, every
                                          session passed, the figures above
``make power-gate-glitch-1.0``   4.1      the glitch table above
``make power-gate-fault-1.0``    6.9      every fault caught
``make power-gate-fill-1.0``     0.1      the decap bound above
===============================  =======  ==========================================

Of ``make power-gate-1.0``, the Verilator build of the netlists takes 3.9
minutes, the replays 35 seconds side by side and the four sessions 1.4
minutes side by side.

Propagated activity, an upper estimate
--------------------------------------

Release 1.0 reported power from the activity of the RTL's registers, ports
and macro pins, which OpenSTA propagated through the logic as if each gate's
inputs were independent. In the Booth multipliers and carry-save trees the
densities add up where the real signals are correlated, so the logic read
about six times too high. Its figures on the 1.0 layouts and the same window,
made by ``make power`` at commit ``6746f4f``, are an upper estimate only.
That target and its scripts were retired after that commit, since the
gate-level flow replaces them.

======  ==========  ================
corner  block (mW)  32 instances (W)
======  ==========  ================
TT      321.0       10.27
SS      264.9       8.48
======  ==========  ================
