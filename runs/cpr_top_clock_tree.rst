Designed clock distribution of the top
======================================

The first full pass left the top's clock to the tree builder. It gave 102.0 ps
of skew at SS over the top's and the tiles' registers (89.9 ps at FF) and a
mean insertion of 362.2 ps, and the repair after the tree added 3,442 hold
buffers (run ``44affc83f289-dadec2a1473a-eco-3de172cad9b6``). The builder keeps
its buffers off the tiles, so the last level reached the strips and the
middle channel over long wires. The top at the new outline (placement
``5f0f7004144c``, tile run ``6b0aacb94d69``) now has a designed distribution.

Structure
---------

``flow/cpr_top/pre_cts.tcl`` builds it ahead of the builder:

=========================  ==========================================================
buffer                     place and load
=========================  ==========================================================
``clk_trunk_head``         north strip under the ``clk`` pin; drives the trunk
``clk_trunk_centre``       die centre, middle channel; drives both spine buffers
``clk_spine_west``, east   middle channel, midway between two tile columns' clock pins
``clk_tap_column_0`` to 3  middle channel at each column's pins; two tile clock pins
``clk_riser_west``, east   neighbour channel between two columns; four strip taps
``clk_east_band``          east end of the spine; three east band taps
``clk_tap_*``              centre of their registers: west band halves, middle
                           channel halves, strip quarters, east band thirds
=========================  ==========================================================

The builder grows leaf trees below the 15 register taps and the tree of
``pclk`` (``-clk_nets``), with leaves of up to 60 registers within 80 um. The
west band and the strips are cut into pieces of 27 to 66 registers, since in
one piece a strip's 128 registers took 100 ps below the tap and the west
band's 130 took 129 ps, against 62 ps for 63 registers (placement parasitics,
first outline). The trunk, spine, riser and east band nets are routed at twice
the minimum spacing.

``flow/cpr_top/post_cts.tcl`` hangs each SRAM on a buffer of its own beside
the nearest east band leaf and pads the early taps with BUFx2 buffers to the
latest region, a tile column counting at its pin's arrival plus the tile's
own insertion of 130.2 to 144.0 ps from its slow view. ``scripts/top_eco.tcl``
balances again on the routed top in two rounds, each followed by a hold
repair and an incremental route: the first on the route's extraction, which
also moves each SRAM's clock buffer beside its pins and splits the east
band's long leaves, the second, by resizing only, on the first round's
extraction (section "Balance read true").

Attempts
--------

Four trees were built on the first outline's placement (``44affc83f289``) and
three on the new one, judged after the tree with placement parasitics, and
two were routed. Latencies are the late arrival at SS, means by region.

=====================================  =========================================================================
run                                    result
=====================================  =========================================================================
first outline, one east tap            regions 355 to 383 ps after padding; the east band's 1,564 registers
                                       took 159 ps below their tap and spread over 45 ps
first outline, east in thirds          padding one region moved the others, since the tiles' 36 fF of clock
                                       pins hung on the spine; 355 to 398 ps
first outline, taps on every region    unpadded 259 to 336 ps, padded 297 to 333 ps; BUFx4 pads of 30 to 40 ps
                                       were too coarse
new outline, tiles on the spine        unpadded 285 to 325 ps, padded 314 to 341 ps; the tiles' pads moved the
                                       spine again, not kept
new outline, double-width trunk        CTS 326 to 344 ps; routed (``5f0f7004144c-345adc4f6ba8``) with rect-only
(``345adc4f6ba8``)                     violations on M4 and M5, of which three never cleared, so not kept
new outline, double spacing only       CTS 355 to 374 ps; routed (``5f0f7004144c-e1d65f0b7f64``) clean
(``e1d65f0b7f64``)
new outline, nets named apart          the same tree with the hooks' nets renamed; routed clean; two repair
(``dacb5aa5990c``)                     rounds read true, 30.1 / 27.4 ps of skew, 341.3 ps mean insertion
=====================================  =========================================================================

The hooks name each buffer's output net after the buffer, which the route's
extraction then carries as a net and an instance of one name. Read back, the
trunk, spine and tap nets got no parasitics, so every figure taken from the
route's own SPEF read the trunk about 55 ps too fast. That hid the problem for
a while: the routed runs first read 69.0 ps of skew and 233 ps of mean
insertion (double width) and 77.2 ps and 237 ps (double spacing), and a first
balance on those parasitics (``-eco-266b3a40f379``) read 37.4 ps and 269.6
ps. Sign-off's gate-level build refused that netlist (``Cannot add cell
clk_east_band because a signal with the same name was already created``).
With the nets renamed and the same layout extracted again
(``-eco-60714c645049``), the top read 62.6 ps of skew at SS (58.6 ps at FF)
and a mean insertion of 355.5 ps. The balance in ``make top-eco`` then renamed
those nets first and read the route's extraction through a copy whose name
map carries the new names; the hooks now name them apart themselves. On ``5f0f7004144c-e1d65f0b7f64`` the region means
before the balance were 334.9 to 366.1 ps (late, SS)::

    [INFO FLW-0933] top_eco: strip_north_2 at 366.1 ps before balancing
    [INFO FLW-0933] top_eco: strip_north_1 at 334.9 ps before balancing
    [INFO FLW-0936] top_eco: tap of strip_north_2 from BUFx16f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 366.1 to 359.2 ps
    [INFO FLW-0935] top_eco: 18 buffers ahead of the taps, target 363.3 ps

An extraction inside the repair's session instead broke the router's wires
(``checkConnectivity break`` on untouched nets, then a crash in detailed
routing), so it was not kept.

A buffer put ahead of a tap in that session does not read true: the tap's
input pin leaves a net that the extraction annotates, and the new buffer's
input joins it without parasitics. Put ahead of an east band tap on its own, a
BUFx8 moved that region by 2.5 ps and a BUFx6f by -5.9 ps, where its delay is
about 20 ps. The balance therefore counts on the tap sizes and on whole
buffers, and its own after-balance figures are not to be trusted. The routed
result below comes from the final extraction.

Balance read true (route ``5f0f7004144c-dacb5aa5990c``)
-------------------------------------------------------

The run ``-eco-213bbf22847a`` below showed three faults in the way the routed
top was balanced, each read off its final extraction:

- The east band read 363.6 to 376.0 ps after the balance and 380.1 to
  398.0 ps extracted (commit ``162e503`` gives the first range as 357 to
  366 ps, which is wrong). A buffer put ahead of a tap joins a net whose
  parasitics came from the extraction, on a pin that the extraction's network
  does not hold, and the region behind it read 16 to 22 ps early. An experiment on that layout showed the
  opposite case reads true: a buffer put ahead of a tap whose input is a short
  net that the extraction left without wires (a pad's output) moved its
  region by 21 to 24 ps, as its delay says.
- Each SRAM's clock buffer stood beside the nearest leaf buffer, 19 to 27 um
  from the SRAM's clock pins on the macro's west edge. Those wires read 0.7
  to 1.0 kOhm and 48 to 101 ps of slew at SS, and the SRAMs clocked 40 to 60
  ps after the registers (north delay SRAM 422.8 ps, late arrival at SS). The
  hold misses into the south delay SRAM followed from it.
- Its repair read the clock through the same wrong nets, so a hold miss of
  -11.2 ps read +8.8 ps in its session.

The fixes, all in ``scripts/top_eco.tcl`` and the clock hooks:

- The hooks name every net they create ``<buffer>_net``, so the route's
  extraction covers the trunk, spine and taps, and the netlist holds them.
- The balance keeps the extraction as text. A buffer put ahead of a tap takes
  the tap's pin in the extracted net's network, and the extraction is read
  again before the next measurement.
- Each SRAM's clock buffer moves beside its clock pins, so that its long wire
  is its input, driven by the tree's buffer above.
- A second round (``ECO_BALANCE=sizes``) works on the first round's final
  extraction. It resizes only the buffers that feed the latest and the
  earliest groups of sinks, which keeps their pins and so their parasitics,
  and repairs hold there, with every clock net extracted.

On route ``5f0f7004144c-dacb5aa5990c`` (the same placement and tree as
``e1d65f0b7f64``, the nets renamed) the first round read the regions at 357.3
to 370.4 ps after its balance, and its extraction read them at 357.2 to 377.0
ps: the east band within 7 ps of the balance's own figure, where it had been
off by 16 to 22 ps. Its worst hold before the repair was +10.3 ps; the second
round read +9.4 ps on the extraction, found no hold miss, and resized two
buffers (skew over every sink, late arrival at SS, 34.7 to 27.7 ps).

Run ``5f0f7004144c-dacb5aa5990c-eco-317768157c51-trim-ff8774bf64a3`` then read
29.6 ps of skew at SS and 27.5 ps at FF in ``make top-final-check``, a mean
insertion of 335.8 ps, and the SRAM clock pins at 338.4 to 346.0 ps (SS, midway
between early and late). Sign-off's ``slack`` passed hold (+10.1 ps at FF) and
setup (+13.8 ps at SS), with the former hold rows still in the pending list
(``nothing fails under the pending row``). Its ``clocks`` check failed::

    fail slew/func/TT: 82.681 ps (at most 60), u_derotator/g_symbol[0].u_symbol/i_held_sum[4]$_DFF_P_/CLK; 91 of 2433 pins over

The 91 pins sit on six of the builder's leaves in the east band, each of about
60 registers, whose BUFx24 drivers read 24 to 29 ps of slew at their own
output: the wire, not the driver. The leaves of 60 registers within 80 um fit
the strips, the west band and the middle channel, but not the east band,
whose registers sit among the SRAMs. The same six leaves read 67 to 85 ps at SS on the same extraction,
and no leaf under 60 ps at TT read more than 64 ps at SS. The first round
therefore splits every leaf with a register over 55 ps of slew at SS: the
leaf keeps its nearer half, and the farther half goes to a BUFx12f at its
centre, fed from the leaf buffer's input. A sink moved off an extracted net
leaves that net's parasitics as they were (an experiment on the same layout:
the remaining sinks read unchanged), and the new buffer reads without wires
until the second round.

Routed result
-------------

Run ``5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91``, the
final top. The first round split 14 leaves of the east band (``FLW-0942``),
moved the three SRAM clock buffers, left 15 buffers ahead of the taps (its
log counts 16, one of which it took out again) and added 59 hold buffers. On its extraction the second round read 39.4 ps of
skew over every sink (late arrival, SS), resized the east band's middle tap
to BUFx6f (36.8 ps), read +9.4 ps of hold and added nothing. From the final
extraction with one corner loaded (``make top-final-check``,
``make top-clock-regions``), latencies midway between the early and the late
arrival, a tile at its clock pin plus its own insertion delay:

=======================  =====  ======================  ======================
region                   sinks  SS min / mean (ps)      FF min / mean (ps)
=======================  =====  ======================  ======================
west band, two taps      130    336.7 / 337.8           223.7 / 224.8
strips, eight taps       381    330.4 / 337.2           216.7 / 221.8
middle channel, west     145    337.1 / 339.9           218.6 / 221.1
middle channel, east     175    329.5 / 335.4           210.7 / 216.4
east band, middle        779    329.9 / 341.6           214.2 / 224.1
east band, north         329    338.9 / 345.4           221.3 / 227.0
east band, south         405    338.0 / 345.4           220.9 / 227.9
SRAM clock pins          3      348.5 / 354.7           228.2 / 232.9
tiles 0 to 7             8      341.8 to 349.8          225.1 to 232.2
=======================  =====  ======================  ======================

::

    clock at slow: 2347 registers, insertion 329.5 to 359.7 ps (mean 341.3), 8 cpr_tile at 341.8 to 349.8 ps (145.1 ps inside), skew 30.1 ps
    FAIL latency: mean insertion delay 341.3 ps at slow, at most 296
    clock at fast: 2347 registers, insertion 210.7 to 238.0 ps (mean 224.1), 8 cpr_tile at 225.1 to 232.2 ps (95.0 ps inside), skew 27.4 ps

The skew is met at both corners. The mean insertion misses its bar by 45 ps.
Before the tree's hook padded them, the regions read 283.5 to 366.4 ps on
placement parasitics (``FLW-0928``), and every region is padded to the
latest. The tiles set the floor: their clock pins are reached at about 197 ps
at SS through the trunk, the spine and a column tap, and their own tree adds
145.1 ps, so the tiles' registers arrive at 341.8 to 349.8 ps. A mean of 296
ps would need the tile pins at about 150 ps and the other regions padded to
them, or a shorter tree inside the tile. The miss stays in
``signoff/pending``.

========================  ====================  ======================  ======================
figure                    builder alone         designed, first         designed, read
                                                balance                 true
========================  ====================  ======================  ======================
run                       ``44affc83f289-``     ``5f0f7004144c-``       ``5f0f7004144c-``
                          ``dadec2a1473a``      ``e1d65f0b7f64-``       ``dacb5aa5990c-``
                                                ``eco-213bbf22847a``    ``eco-0862a553647a-``
                                                                        ``trim-ca583674ac91``
skew, SS / FF             102.0 / 89.9 ps       66.8 / 59.0 ps          30.1 / 27.4 ps
mean insertion, SS        362.2 ps              353.1 ps                341.3 ps
hold at FF (sign-off)     passed                -11.2 ps                +11.1 ps
hold buffers              3,442                 2,873                   2,932
clock cells               328                   309                     320
own placed cells          31,329                30,703                  30,773
========================  ====================  ======================  ======================

Hold buffers and clock cells are counted in the databases by
``make top-cells``: 2,689 hold buffers after the tree's repair, 2,873 after
global route and 59 in the first ECO round; the clock cells are 162 leaf and
branch buffers, 68 load cells, 58 trunk, tap and pad buffers, 3 SRAM clock
buffers, 15 balance buffers and 14 leaf split buffers.
``runs/cpr_top_clock.png`` shows the clock nets of the final top, the trunk,
spine and taps highlighted.

Sign-off
--------

``signoff run signoff/cpr_top.toml --record`` on the final top gave SIGNOFF
PASS (29 checks passed; ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and
``record`` not applicable)::

    PASS  slack        48 of 48 items passed, 86 s
    PASS  clocks       16 of 16 items passed, 168 s
    PASS  ir           2 of 2 items passed, 361 s
    PASS  drc          3 of 3 items passed, 1400 s
    SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +14.9 ps at SS (func) and +311.1 ps in shift, hold +11.1 ps at FF in
both modes, the worst port register 12.7 ps from the mean arrival at SS (bar
44.4 ps), the worst clock pin 48.3 ps of slew at TT (``u_map_slicer``, bar
60), the static drop 1.38% on VDD and 1.80% on VSS (bar 2%).

Earlier routed result
---------------------

Run ``5f0f7004144c-e1d65f0b7f64-eco-213bbf22847a``, from its final
extraction with one corner loaded (``make top-final-check``,
``make top-clock-regions``). Latencies are midway between the early and the
late arrival; a tile counts at its clock pin plus its own insertion delay.

=======================  =====  ======================  ======================
region                   sinks  SS min / mean (ps)      FF min / mean (ps)
=======================  =====  ======================  ======================
west band, two taps      130    337.8 / 339.1           225.0 / 226.2
strips, eight taps       381    331.3 / 337.9           217.4 / 222.4
middle channel, west     145    336.0 / 338.8           217.6 / 220.2
middle channel, east     175    329.5 / 335.1           210.0 / 216.0
east band, middle        779    345.7 / 353.9           225.5 / 234.1
east band, north         329    360.1 / 368.0           233.9 / 241.9
east band, south         405    362.2 / 370.7           236.1 / 244.7
SRAM clock pins          3      376.2 / 387.3           250.4 / 260.5
tiles 1 to 3, 5 to 7     6      346.6 to 349.5          225.3 to 231.1
tiles 0 and 4            2      366.4 to 366.5          245.8 to 245.9
=======================  =====  ======================  ======================

::

    FAIL skew: 66.8 ps at slow from u_feeder/srch_valid$_SDFF_PN0_/CLK (329.5 ps) to u_delay_buffer/u_ram_north/u_macro/rclk (396.3 ps), at most 44
    FAIL latency: mean insertion delay 353.1 ps at slow, at most 296
    FAIL skew: 59.0 ps at fast from u_selector/held_metric[42]$_DFF_P_/CLK (210.0 ps) to u_delay_buffer/u_ram_north/u_macro/rclk (269.1 ps), at most 44

The west band, strips and middle channel lie within 11 ps of each other. The
east band came out 15 to 35 ps later than them, since the single buffer
put ahead of each of its taps read about 20 ps in the balance but added more,
and the SRAMs hang one buffer further down. Tiles 0 and 4 sit 17 ps after the
other columns. Both misses stay in ``signoff/pending``.

Its hold buffers are 2,873 and its clock cells 309 (``make top-cells``).

Sign-off of that run
--------------------

``signoff run signoff/cpr_top.toml --record`` on this run passed lock, size,
structure, design, placement, equiv, crossings, grid, parasitics, electrical
and corners, and failed ``slack`` on hold at FF::

    fail hold/func/FF: -0.011167 ns (at least 0), u_strip_south/g_stage[2].value[32]$_DFF_P_/QN to u_delay_buffer/u_ram_south/u_macro/wdata_in[32]; 9 of 5350 endpoints miss, by 0.03756 ns in all

The repair had read these paths at +8.8 ps, above its 5 ps margin, because
the balance's buffers ahead of the east band's taps, whose clock reaches the
SRAMs, carry no parasitics in its session. The run was stopped after that
check, so drc, ir, clocks, gatesim, mutants and the record were not run on
this layout. A repair at a 25 ps margin (813 hold buffers on 821 endpoints)
was started and had not finished detailed routing; it is not part of the
flow.

Not checked
-----------

- The balance after the tree uses placement parasitics, with every clock wire
  at the M5 value, and is off from the routed top by up to 35 ps; the repair
  rounds on the routed top correct it.
- The first repair round reads the leaf split buffers, the moved SRAM clock
  buffers and its hold buffers without wires; only the second round, on its
  extraction, reads them true, and it can only resize.
- The leaf split is judged at SS with a threshold that the TT figures of one
  run set (55 ps at SS for 60 at TT); TT is not loaded in the rounds.
- The clean-checkout rebuild of the final top is recorded in the README and
  ``runs/index.rst`` when it has finished.
