Clock trees in SLVT
===================

The fourth attempt on the top's mean insertion (run
``5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91``) ended at
341.3 ps at SS against the bar of 296 ps, with the tile pins reached at about
200 ps and 145.1 ps inside the tile. The fifth attempt shortens both parts.

Cause
-----

Traced at SS on the signed-off tile (``6b0aacb94d69``, its SPEF), a register
behind a clock gate is reached through a root buffer, two tree levels, the
gate and two more buffer levels, and the builder delays the register tree by
two buffers to match::

    clkbuf_leaf_2_clk/Y                               117.5   16.9  BUFx24_ASAP7_75t_L
    u_weights/g_bank[1].g_entry[14].u_gate.u_icg/GCLK 156.1   42.4  ICGx1_ASAP7_75t_R
    clkbuf_0_u_weights/g_bank[1].g_entry[14].entry_clk/Y  185.8  12.4  BUFx16f_ASAP7_75t_L
    clkbuf_1_0__f_u_weights/g_bank[1].g_entry[14].entry_clk/Y  207.6  10.6  BUFx16f_ASAP7_75t_L

(arrival and slew in ps, from the clock port with its driving cell). The RVT
gate of the smallest drive takes 36 ps, and every buffer of both levels is
LVT. At the top, the trunk to the tile pins is four buffer stages (head,
centre, spine, column tap) on 230 um of wire::

    clk_trunk_centre/A     arr    63.1 slew   70.7
    clk_spine_west/A       arr   120.2 slew   48.5
    clk_tap_column_0/A     arr   169.4 slew   40.6
    u_tile_0/clk           arr   210.6 slew   29.5

The west spine buffer carries both tile columns of its half, the riser, the
middle channel's west tap and the two west band taps, each at the end of
about 120 um of wire, so its columns came 15 to 20 ps after the east ones.

Changes
-------

- The clock gate wrapper instantiates ``ICGx2_ASAP7_75t_SL`` in place of
  ``ICGx1_ASAP7_75t_R``.
- Both levels build their trees from SLVT buffers (``CTS_BUF_LIST`` of the
  tile, ``-buf_list`` of the top), and the top's trunk, taps, pads, trims and
  repair rounds use SLVT sizes. Every clock buffer of the block is then of
  one threshold, so the tile's registers and the top's follow the corners
  alike.
- The top's west band taps get a driver of their own (``clk_west_band``)
  beside the west spine buffer, and the east band's driver is fed from the
  centre instead of the east spine buffer. Both are fed from the centre.

Experiments after the tree
--------------------------

Each was run on the placement of the signed-off run, judged with placement
parasitics at SS. The tile's figures are the registers' mean insertion from
the clock pin (midway between early and late), the top's the late arrival of
each region before padding.

==========================================  ==================================
tile tree                                   registers' insertion (ps)
==========================================  ==================================
LVT buffers, ICGx1 RVT (signed-off run)     141.0 to 156.9, mean 148.5
SLVT buffers                                121.5 to 139.5, mean 128.6
SLVT buffers, ICGx2 SLVT                    105.8 to 118.4, mean 112.4
SLVT, ICGx3 SLVT, no tree below the gates   98.5 to 117.1, mean 109.0
==========================================  ==================================

The last one leaves the gated registers on the gate's own output, which the
builder then no longer balances, and was not taken.

==========================================  ==================================
top tree (tile views scaled to the new      latest region before padding
tile insertion)
==========================================  ==================================
LVT (signed-off run, its own tile)          366.4 ps
SLVT trunk, taps and leaves                 316.5 ps (``east_south``), column
                                            0 at 304.5 ps
the same, east band driver on the centre    307.7 ps (column 0), the east
                                            band at 288.4 to 294.2 ps
the same, west band driver on the centre    298.0 ps (``strip_south_1``),
                                            column 0 at 290.2 ps
==========================================  ==================================

After padding, the last of these read every region at 285.1 to 300.6 ps
late, and the repair after the tree added 490 hold buffers (685 on the
signed-off run's tree).

Tile
----

The first tile run with the new tree, ``ad25302825ba`` (leaves of 40
registers within 60 um, as before), failed sign-off's ``clocks`` check::

    fail slew/func/TT: 65.148 ps (at most 60), srch_data_q[23]$_DFF_P_/CLK; 10 of 1450 pins over

The leaf ``clknet_leaf_25_clk_regs`` drives 40 registers over 15 by 12 um
from a BUFx24 at 14.9 ps of output slew, and its far registers, the search
data's pin registers along the south edge, read 21 ps of wire delay and 65 ps
of slew after routing. The leaves of the same registers on the signed-off
tile read 28 to 32 ps. Leaves of 30 registers within 40 um were taken
instead. This record first gave 23 ps of slew at global route for that leaf,
a figure that the trace below does not bear out.

``make tile-clock-leaves`` (``scripts/report_leaf_wires.tcl`` on the routed
database, ``scripts/spef_leaf_resistance.py`` on the final SPEF) later read
the routed leaves of both runs. Every leaf is routed on M2 and M3: 1,220 of
the 1,247 um of leaf wire in ``ad25302825ba`` (its routed database in the
build of a checkout of ``d12fd1d``) and 1,255 of 1,288 um in ``728921ea89ce``,
the rest on M4; the global route's guides of ``clknet_leaf_25_clk_regs`` lie
on M1 to M3 as well. That leaf is 26.7 um of M2 and 30.9 um of M3 with 122
vias, and its farthest register, ``srch_data_q[23]``, lies 2,067 ohm from
the driver along the extracted wire, against at most 1,477 ohm for the
farthest register of any other leaf of that run and 1,345 ohm in
``728921ea89ce``. The slew comes from that long resistive M2 and M3 chain
out to the search data's pin registers. The flow's clock wire estimate
(``flow/common/wire_rc.tcl``, M5 resistance for every clock net) does not
hold for these leaves, and its comment, which says that the tree is routed
from M4 up and mostly on M5, is not true of the tile's leaves; the top's
clock wires were not read this way.

The leaf was read again under each of the flow's estimates
(``scripts/leaf/leaf_figures.sh`` and ``scripts/leaf/leaf_checks.sh``, on
the databases of ``ad25302825ba`` in the build of a checkout of ``d12fd1d``
and of ``728921ea89ce``). The flow's own global-route estimate
(``estimate_parasitics -global_routing`` after ``flow/common/wire_rc.tcl``),
reproduced on ``5_1_grt.odb``, gives 71.8 ps of slew at TT on
``srch_data_q[23]/CLK``, more than the 65.1 ps of the routed extraction, so
global route did not read 23 ps there. The reproduction matches the flow's
``5_global_route.rpt`` on the neighbouring leaf at FF (38.51 ps), and the
routed reading matches sign-off's 65.148 ps. The global-route estimate
counts every via at 17.2 ohm, and the clock wire setting does not reach it
(the platform's RC alone gives the same figures). Its guides take the same
43 um path as the routed wire. Two figures do come to about 23 ps: the wire
delay at global route (23.3 ps) and the slew under the placement estimate
with the M5 clock wire (22.6 ps), which the tree builder works from. The
record does not say which of them the first figure was.

==========================  ============  ==========  ========
``srch_data_q[23]``, TT     global route  placement   routed
==========================  ============  ==========  ========
slew                        71.8 ps       22.6 ps     65.1 ps
wire delay                  23.3 ps       2.6 ps      21.1 ps
ohm from the buffer         2,129         398         2,067
of which vias               344           0           700
wire capacitance            11.7 fF       10.0 fF     9.0 fF
==========================  ============  ==========  ========

The routed wire reaches a register about 10 um from the buffer by 20.3 um
of M2 and 22.5 um of M3 with 38 vias between them. With the via
resistance set to zero the routed leaf would read 46.0 ps. The estimate
that misses is the placement one (398 ohm, no vias, the M5 wire value),
on which the tree is built. On ``728921ea89ce`` the same register hangs on
``clknet_leaf_35_clk_regs`` of 30 registers and reads 20.2, 18.4 and 18.1
ps under the three (502 ohm routed). The comment in
``flow/cpr_tile/config.mk`` that repeats the 23 ps is kept, since that
file is an input of the tile's build, which stays that of 1.0.
Run ``728921ea89ce`` then gave SIGNOFF PASS on every check but ``record``,
whose power figure (8.50 mW against 8.07 mW recorded) was renewed with
``--record``:

==========================  ======================  ================
figure                      ``6b0aacb94d69`` (LVT)  ``728921ea89ce``
==========================  ======================  ================
setup at SS                 +23.6 ps                +7.4 ps
hold at FF                  +15.3 ps                +15.8 ps
clock-pin slew at TT        49.2 ps                 29.9 ps
mean insertion at SS        180.1 ps                148.4 ps
inside (slow view, midway)  145.1 ps                108.6 ps
skew at SS / FF             19.9 / 16.9 ps          15.4 / 13.8 ps
static drop                 0.68%                   0.90%
power (sign-off, TT)        8.07 mW                 8.50 mW
placed cells                20,337                  20,239
SLVT share                  2.5%                    3.7%
utilization                 58.1%                   58.0%
==========================  ======================  ================

The mean insertion of the tile's target check counts from the clock port
with its driving cell (``make tile-final-check``). Setup fell by 16 ps against the
LVT tree; the run with leaves of 40 registers had +26.5 ps, so the smaller
leaves cost it.

Top
---

On tile run ``728921ea89ce`` the top was built from synthesis (placement
``b714098595a6``, route ``b714098595a6-54f336df7485``) in the clean checkout
of commit ``38a1cfc``. The repair after the tree added 1,077 hold buffers
and global route 256. After both repair rounds
(``b714098595a6-54f336df7485-eco-a8270a7abc26-trim-00ced369e18d``) the
target checks held at both corners::

    clock at slow: 2347 registers, insertion 260.3 to 287.2 ps (mean 272.8), 8 cpr_tile at 280.8 to 286.5 ps (108.6 ps inside), skew 26.9 ps
    clock at fast: 2347 registers, insertion 186.0 to 210.5 ps (mean 196.3), 8 cpr_tile at 200.5 to 209.0 ps (78.6 ps inside), skew 24.6 ps

Sign-off passed slack, electrical and the rest, and failed ``clocks`` on two
registers::

    fail slew/func/TT: 64.403 ps (at most 60), u_strip_south/g_stage[0].value[2]$_DFF_P_/CLK; 2 of 2433 pins over

Traced at TT on its extraction, both registers stand in the middle channel's
west half and hang on ``clknet_4_12_0_clk_tap_channel_west_net``, a net of
the builder's upper levels that drives four buffers and these registers, 21
ps of wire from a BUFx24 whose own output reads 12.4 ps. The first round
split only the builder's leaf nets (``clknet_leaf_*``), so it never saw
them. ``scripts/top_eco.tcl`` now splits every net whose name starts with
``clknet_`` that has a register over 55 ps at SS, however few its registers.
That rule also took in the two SRAM clock nets of the delay buffer
(``clknet_sram_0_clk``, ``clknet_sram_1_clk``), whose SRAM pins read over 55
ps at SS, so each delay SRAM's read and write clock now hang on two buffers
fed from one net. The repair rounds were run again on the same route in the
working build (``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b``).

Round 1 split nine nets: six of the east band's leaves, the channel net
above and the two SRAM nets. Its hold repair added 38 buffers after reading
-11.3 ps; round 2 read 38.3 ps of skew at SS over every sink, resized three
clock buffers (30.8 ps) and read +10.3 ps of hold, adding none. From the
final extraction (``make top-final-check``)::

    clock at slow: 2347 registers, insertion 260.4 to 289.1 ps (mean 272.3), 8 cpr_tile at 280.8 to 286.4 ps (108.6 ps inside), skew 28.7 ps
    clock at fast: 2347 registers, insertion 185.9 to 211.3 ps (mean 196.0), 8 cpr_tile at 200.5 to 209.0 ps (78.6 ps inside), skew 25.3 ps

``signoff run signoff/cpr_top.toml --record`` then gave 28 passed checks (setup +19.0 ps at SS, hold +10.0 ps at FF in both modes, clock-pin slew 59.3 ps at TT, port skew 15.4 ps, drop 1.80%, DRC 0, mutants 29 of 30) and a failed ``levels``: the tile's own report folder (``build/signoff/cpr_tile``) held the earlier LVT tile's run, since the runs of ``728921ea89ce`` had been written to other folders, and the record took a top power of 40.82 mW without the tiles. Once the tile's sign-off had been run into that folder (SIGNOFF PASS, 28 checks), `signoff run --only levels,power --record` on the top passed both and renewed the power record (108.78 mW with the tiles; the full run had recorded 40.82 mW without them). A full run of the top was not repeated..

=========================  ========================  ========================
figure                     LVT trees                 SLVT trees (final)
=========================  ========================  ========================
run                        ``5f0f7004144c-``         ``b714098595a6-``
                           ``dacb5aa5990c-eco-``     ``54f336df7485-eco-``
                           ``0862a553647a-trim-``    ``56c9f55b5ceb-trim-``
                           ``ca583674ac91``          ``e4f271c4171b``
mean insertion, SS         341.3 ps                  272.3 ps
mean insertion, FF         224.1 ps                  196.0 ps
skew, SS / FF              30.1 / 27.4 ps            28.7 / 25.3 ps
tile pins, SS              341.8 to 349.8 ps         280.8 to 286.4 ps
(with the tile's tree)
setup at SS (sign-off)     +14.9 ps                  +19.0 ps
hold at FF (sign-off)      +11.1 ps                  +10.0 ps
clock-pin slew at TT       48.3 ps                   59.3 ps
hold buffers               2,932                     2,816
clock cells                320                       298
own placed cells           30,773                    30,646
power (sign-off, TT)       104.7 mW                  108.78 mW
=========================  ========================  ========================

The mean insertion meets the bar of 296 ps by 23.7 ps, and
``top_clock_latency`` left ``signoff/pending``, which is now empty. The
final top was not rebuilt from a clean checkout; flat timing and the top's
scan shift simulation ran on the clean checkout's top
(``...-eco-a8270a7abc26-trim-00ced369e18d``) and passed, and were not run on
the final one.
