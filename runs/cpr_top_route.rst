Top from clock tree to GDS
==========================

The placed top (layout key ``80c579306422``, tile pinned to the routed tile
``b329ca02599f``) was taken through the clock tree, global and detailed
routing to M7, filler cells and the GDS, with the tile's GDS merged in. From
the tree on, the flow reads ``flow/cpr_top/route.mk`` and runs in a folder of
its own (``80c579306422-5ff077f6e60f``), keyed by the placement and by the
settings and hooks of the later stages, so a change to those reuses the
placed top. Timing met at every stage, global routing had no overflow and
detailed routing ended with no violation. Sign-off fails on the static drop,
on one shift-mode setup path, on a few single pins and on one DRC rule, all
of them on the pending list.

Macros in the tree
------------------

The tree builder puts every macro on one tree. The SRAMs' clock pins are
therefore taken off the clock net before the tree is built, which leaves the
eight tiles on the macro tree, balanced with the insertion delay of their
Liberty views::

    [INFO FLW-0921] pre_cts: 5 SRAM clock pins taken off the tree
    [INFO CTS-0011]  Clock net "clk" for macros has 8 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2344 sinks.

Each SRAM clock pin then joins the register leaf whose buffer is nearest::

    [INFO FLW-0922] post_cts: u_delay_buffer/u_ram_south/u_macro/rclk on clknet_leaf_132_clk_regs, 17.0 um from its buffer
    [INFO FLW-0922] post_cts: u_profile_ram/u_macro/clk on clknet_leaf_31_clk_regs, 21.3 um from its buffer

In the final layout at the slow corner, the tiles' own registers (pin arrival
plus 145.0 ps inside the tile) are clocked 326 to 362 ps after the edge,
against a mean of 361.6 ps over the top's registers. The SRAMs are clocked 11
to 36 ps after that mean, and the input and output registers lie 14.7 ps after
and 14.8 ps before it on average.

Reference register of the port budgets
--------------------------------------

The port budgets count from the register whose arrival is nearest the mean
when the constraints are read. A first report of the tree read them before
any parasitics and took a register whose late arrival at the fast corner is
277.1 ps, against a mean of 249.7 ps, so that every output appeared to miss
hold::

    Endpoint: out_soft[7] (output port clocked by clk)
                      277.1  277.1   clock network delay (propagated)
                             -13.5   slack (VIOLATED)

With the wires estimated first, the register taken lies near the mean and the
same path keeps 31 ps of hold slack, which is what sign-off sees. The hook
after the tree and the stage reports now estimate or read the parasitics
before the constraints, and the reports read them again afterwards.

Results by stage
----------------

Figures are from one corner a session with the ``func`` constraints. The tree
and global route use estimated parasitics, the final row the extracted SPEF.
Skew and insertion are over the top's own clk registers, midway between early
and late arrival. Cells exclude taps, fill, tiles and SRAMs.

============  ==============  =============  ============  =============  ========  ======  =====
stage         setup slack,    hold slack,    skew,         insertion,     overflow  cells   util.
              SS / FF (ps)    SS / FF (ps)   SS / FF (ps)  SS / FF (ps)                     (%)
============  ==============  =============  ============  =============  ========  ======  =====
clock tree    +0.3 / +176.4   +44.7 / +19.5  92.3 / 86.1   410.2 / 249.8  n.a.      30,547  71.3
global route  +0.2 / +155.4   +44.6 / +16.7  104.6 / 97.9  466.9 / 290.4  0         30,841  71.3
final         +20.6 / +205.6  +40.9 / +12.4  82.9 / 79.5   361.6 / 230.4  0         30,841  71.3
============  ==============  =============  ============  =============  ========  ======  =====

Utilization is the flow's, over cells, taps and macros. Repair after the tree
added 2,818 hold buffers and global route 119 more, on 27,382 cells after
placement. Detailed routing ended with ``[INFO DRT-0199]   Number of violations = 0.``
Flow times on 6 threads were 153 s for the tree, 231 s for global routing,
1,160 s for detailed routing and fill, and 178 s for the final report and the
GDS.

Sign-off
--------

The whole run without DRC took 546 s and ended
``SIGNOFF FAIL cpr_top (not signed off): 21 passed``. Two of its failures were
configuration. The unread ``apb_paddr[1:0]`` are now listed, and the tiles'
``scan_in`` pins, which scan stitching rewires, are held at 0 with
``scan_en`` in the comparisons, after which structure, equiv and rtl pass.
Run again in 632 s with the remaining misses on the pending list, it ended
``SIGNOFF PARTIAL cpr_top (not signed off): 24 passed; open: ir, slack,
clocks, electrical, record``, with DRC left out. The open items::

    FAIL  ir     fail drop/VDD: 8.271 % (at most 2), 57.9 mV at u_delay_buffer/u_ram_south/u_macro (275.692, 15.192)
                 fail drop/VSS: 12.072 % (at most 2), 84.5 mV at u_delay_buffer/u_ram_north/u_macro (275.692, 155.472)
    FAIL  slack  fail setup/shift/SS: -0.14051 ns (at least 0), scan_en to u_tile_3/scan_en; 6 of 5394 endpoints miss
    FAIL  clocks fail port_skew/func/SS/clk: 0.056179 ns (at most 0.0444), u_core_reset_sync/sync_stage_2$_DFF_PN0_/CLK
                 fail slew/func/TT: 66.277 ps (at most 60), u_derotator/g_symbol[3].u_symbol/i_held_carry[14]$_DFF_P_/CLK
    FAIL  electrical  fail slew/func/SS: 1 pins over; worst u_feeder/_215_/Y 0.3496 ns (at most 0.32)
                      fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[7], scan_out[5], scan_out[6]

The supplies are fed at bumps in three rows 50 um apart, each rail every
50 um along a row. M9 reaches the grid below only where it crosses the three
M8 pairs (south strip, middle channel, north strip), so the current runs up to
50 um along M9 before it can go down, and the worst drop falls on the delay
SRAMs in the east band. The VSS strap of the north M8 pair is also missing
over the tile row. pdngen placed the pair 0.8 um below the strip's centre, so
that strap started 0.09 um inside the north tiles and was cut there. A trial
run of the drop alone, fed at every crossing of M9 with M8 of its net (93 VDD
and 72 VSS points), still read 4.24% on VDD at the north delay SRAM and 3.71%
on VSS at a clock buffer under the missing strap. The flow's own analysis in
the final report, at the slow corner and with M8 and M9 at the near-zero
resistance that set_layer_rc leaves there, read a worst drop of 63.9 mV on
VDD and 64.0 mV on VSS. The M8 and M7 mesh over the east band is therefore
too sparse as well, and M8 pairs are needed at the M9
pitch across the east band and the channels, besides those under the bump
rows. These are grid faults and need a new floorplan.

The scan_en miss is a budget between the levels. In shift mode scan_en has
444 ps outside, counted from the pclk reference register, under the 888 ps
crossing bound, and each tile view asks 178 ps of setup at its pin. That
leaves 172 ps for a net that reaches the far tiles after 312 ps, while the
flow constraints give the top's part the whole period, so repair never saw
the path.

The three unbuffered scan ports already meet their flip-flops directly in the
placed database. The scan outputs are tied low in the RTL, and the stitching
after global placement joins the ports to the chains without a buffer.

Not checked
-----------

- DRC ran on its own, on 126 of the die's 630 windows, in 1,172 s. It found
  81 markers of ``M7.W.2`` (M7 at most 640 nm wide horizontally), first at
  (135.92, 78.41), on M9 straps about 1 um outside both tile rows. Only via
  stacks under M9 put M7 there, so their M7 pads, as wide as the straps, are
  the likely cause. This was not traced further.
  52,157 further markers lie in 20 rules that stock blocks also break.
- ``runs/signoff.csv`` has no row for the top yet, so record fails until the
  top passes and is recorded.
- None of the fixes above (M8 pairs under the bump rows, the north pair's
  offset, port buffers after stitching, a slew margin in the routing stages,
  the scan_en budget) has been made or run.
- The skew and insertion in the table leave out the pclk tree (96 registers).

Shift budget of scan_en
-----------------------

The shift constraints timed ``scan_en`` against both clocks, so its paths into
the tiles fell under the 888 ps crossing bound from ``pclk``. In shift the
tester drives ``scan_en`` with the shift clock, so the shift mode now times it
against ``clk`` alone: its paths into the tiles get the 10 ns shift period and
its few paths into the ``pclk`` registers stay under the crossing bound. A run
of ``signoff --only sdc,constrained,exceptions,slack`` on the same layout
(``80c579306422-5ff077f6e60f``) then passed slack in both modes at every
corner:

==========  ==============  ==============
mode        setup at SS     hold at FF
==========  ==============  ==============
func        +20.6 ps        +12.4 ps
shift       +414.6 ps       +12.4 ps
==========  ==============  ==============

The layout itself was not rebuilt with the new constraints, whose content key
differs, so a rebuild by ``make signoff`` makes a new layout.
