Power of both levels
====================

The power of the block was estimated with OpenSTA's ``report_power`` on the
final layouts of tile run ``728921ea89ce`` and top run
``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b`` (SLVT clock
trees, section "Final layouts"), and before that on the LVT layouts of tile
run ``6b0aacb94d69`` and top run
``5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91``, each read
with ``read_db`` and its final SPEF, one corner a session: TT (0.70 V) and SS
(0.63 V). The requirements set no power limit, so the figures are an
estimate and not a target. Both were run with ``make power``.

The tile's Liberty views carry no power data (``write_timing_model`` writes
timing only), so each tile was computed flat from its own database and SPEF
and added to the top. The SRAMs have a typical view only, which serves at
both corners. The hardened tiles and the SRAMs fall in OpenSTA's macro group,
which is split below into the SRAMs and the nets that the tiles drive at the
top.

Activity
--------

Activity comes from the bench's ``workload`` run. Verilator stops with an
internal error (``V3Localize``) whenever it traces this bench, so the bench
runs unchanged under a recorder (``scripts/power_record.sv``) that writes
every input change of ``cpr_top`` and its outputs at each falling edge of
``clk``. A replay of that record into the RTL alone
(``scripts/power_replay.sv``) is traced to SAIF and reproduced all 4,909
recorded output samples::

    POWER_REPLAY stop 4359414 ps, 4909 responses compared, 0 mismatches
    POWER_ACTIVITY PASS workload, sustained cycles 814 to 4909, window 751470 to 4359414 ps

The window covers the sustained traffic from 32 cycles after its first block,
when the pipeline is full, to its last block, 4,063 cycles. Toggle counts and
high times in the window are the difference between two SAIF files, one to
each end of the window.

Registers keep their RTL names with hierarchical synthesis, up to the suffix
that Yosys adds (``$_DFF_P_`` and the like), with generate scopes joined by a
dot. Register outputs, input ports and macro pins take the simulated activity
(``QN`` outputs with the duty inverted), and OpenSTA propagates it through the
logic. The tile's entries were applied once for each of the eight tiles from
its own scope.

========  =============  ===============  ==========  ======  ==============
level     RTL bits       registers        macro pins  ports   no counterpart
========  =============  ===============  ==========  ======  ==============
cpr_top   314,636        2,431 of 2,433   1,075       188     310,942
cpr_tile  33,200 a tile  1,450 of 1,450   none        50      31,700
========  =============  ===============  ==========  ======  ==============

The bits without a counterpart are combinational nets, module ports and
parameters of the RTL, and at the top the insides of the tiles, which the tile
sessions take. The two top registers without an entry are
``u_regs/state[2]`` and ``u_regs/state[3]``, which synthesis added when it
recoded the state machine, so they take propagated activity.

In the workload sessions no net is left with the default activity: at the top
4,800 of 31,299 driven nets carry simulated activity, 26,177 propagated
activity and 322 the clock's, and in the tile 1,508, 18,828 and 52 of
20,388. In the vectorless sessions the inputs take OpenSTA's default, 0.1
transitions per clock cycle at a duty of 0.5, written out as
``set_power_activity -input -activity 0.1 -duty 0.5``. There 524 top nets and
50 tile nets take the default directly (input ports, SRAM and tile outputs)
and every other net is propagated from them.

Three OpenSTA behaviours needed care. A macro output behind a clock-to-output
arc is never reached by the propagation, so the SRAMs' and tiles' views are
read without their timing groups, which makes their outputs roots that take
their annotated activity. Tie cells are roots too and would take the default
activity, so they are held constant. A macro pin has no supply in its view and
so no switching power, so the nets that the SRAMs and tiles drive at the top
are added from their capacitance and activity.

Final layouts
-------------

Figures in mW from ``make power`` on the final layouts named above, the
same activity and method. The tile row is the sum of the eight tiles.

==========  ==========  ========  ==========  =========  ======  ==========  =======
corner      activity    level     clock tree  registers  logic   SRAMs       total
==========  ==========  ========  ==========  =========  ======  ==========  =======
TT          workload    top       4.81        6.82       30.78   16.24       58.71
TT          workload    8 tiles   12.83       26.51      222.98  none        262.32
TT          vectorless  top       4.81        9.80       87.46   15.76       117.85
TT          vectorless  8 tiles   19.13       44.28      508.30  none        571.70
SS          workload    top       4.69        5.62       24.66   16.14       51.17
SS          workload    8 tiles   12.86       21.92      178.97  none        213.76
SS          vectorless  top       4.69        8.12       69.82   15.74       98.40
SS          vectorless  8 tiles   18.64       36.64      400.25  none        455.54
==========  ==========  ========  ==========  =========  ======  ==========  =======

==========  ==========  ==========  ===============
corner      activity    block (mW)  32 instances (W)
==========  ==========  ==========  ===============
TT          workload    321.0       10.27
SS          workload    264.9       8.48
TT          vectorless  689.6       22.07
SS          vectorless  553.9       17.73
==========  ==========  ==========  ===============

The SLVT trees raise the tiles' clock tree from 9.35 to 12.83 mW at TT under
the workload and the top's from 4.07 to 4.81 mW, and the block by 4.1 mW
(1.3%). At SS the tiles' clock trees read 12.86 mW, as much as at TT, where
the LVT trees read 7.74 mW at SS against 9.35 mW at TT; the split into
leakage and switching was not examined. Sign-off's power check on the final layouts gave
8.50 mW a tile and 108.78 mW for the top with its tiles and SRAMs.

The sections below are those of the LVT layouts.

Results
-------

Figures in mW, from ``scripts/power_summary.py``. The tile row is the sum of
the eight tiles, and the block is the top with its eight tiles.

==========  ==========  ========  ==========  =========  ======  ==========  =======
corner      activity    level     clock tree  registers  logic   SRAMs       total
==========  ==========  ========  ==========  =========  ======  ==========  =======
TT          workload    top       4.07        6.78       30.85   16.24       58.02
TT          workload    8 tiles   9.35        26.58      222.98  none        258.90
TT          vectorless  top       4.07        9.89       89.09   15.77       118.86
TT          vectorless  8 tiles   14.50       40.95      470.70  none        526.15
SS          workload    top       3.37        5.59       24.72   16.15       49.89
SS          workload    8 tiles   7.74        21.98      178.40  none        208.12
SS          vectorless  top       3.37        8.20       71.12   15.75       98.47
SS          vectorless  8 tiles   11.89       33.88      371.46  none        417.23
==========  ==========  ========  ==========  =========  ======  ==========  =======

The top's totals include the nets driven by the tiles (0.075 mW at TT under
the workload). The eight tiles differ by their activity alone, from 31.37 to
33.36 mW each at TT.

==========  ==========  ==========  ===============
corner      activity    block (mW)  32 instances (W)
==========  ==========  ==========  ===============
TT          workload    316.9       10.14
SS          workload    258.0       8.26
TT          vectorless  645.0       20.64
SS          vectorless  515.7       16.50
==========  ==========  ==========  ===============

Propagated logic activity
-------------------------

The workload figures are an upper estimate for the logic. Sign-off's power
check of the same runs counts the toggles of every net in a zero-delay
simulation of the final netlist over the whole ``workload`` run. On the same
layouts it gave 8.07 mW a tile, of which 1.17 mW in the clock tree, 2.34 mW in
registers and 4.56 mW in logic, and 104.7 mW for the top with its tiles and
SRAMs. The clock tree agrees (1.17 mW here), but the logic reads 26.9 to 28.8
mW a tile. OpenSTA
propagates the registers' transition densities through each gate as if its
inputs were independent, so in the Booth multipliers and carry-save trees the
densities add up where the real signals are correlated. The registers follow,
since their internal power goes with the activity at their data pins. The
vectorless figures are about 2.0 times those of the workload at both levels.

Not modelled
------------

- Glitches. The simulated activity is that of zero-delay RTL, and the
  propagation has no delays either.
- SRAM power at SS. The typical view stands in, at 0.70 V.
- Fill, decap and tap cells, which have no Liberty view in the kit (91,356
  instances at the top, 22,838 in a tile). Their leakage is missing.
- Slews at the macro outputs, which are ideal once the arcs are removed, so
  the first gates behind them are slightly low in internal power.
- The output budget's 4 fF load at both levels, which was removed so that a
  net is counted once, at the level that holds it.
- One RC corner. The flow extracts a single SPEF, which both corners read.
- Supply drop, temperature inversion and the voltage at each cell.
