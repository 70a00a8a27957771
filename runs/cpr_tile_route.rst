Tile from clock tree to GDS
===========================

The tile was taken from its placed database through the clock tree, global and
detailed routing to M6, filler cells and the GDS, and signed off whole. Two
questions were settled on the way: whether the clock gates of the ring-weight
file need a different tree, and why the first routed tile missed the static
drop limit. The final run passes sign-off (``SIGNOFF PASS cpr_tile``, 27
checks passed).

Clock gates in the tree
-----------------------

The tree builder puts the 32 clock gates, one for each ring-weight entry, on a
tree of their own and the 1,130 free registers on a second one behind a top
buffer::

    [INFO CTS-0011]  Clock net "clk" for macros has 32 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1130 sinks.

``report_clock_skew`` then shows 136 ps at the slow corner. That figure is
taken on the gating check of a clock gate, whose clock pin is reached early on
purpose::

    226.7 source latency rst_n_q$_DFF_P_/CLK ^
   -116.0 target latency u_weights/g_bank[1].g_entry[2].u_gate.u_icg/CLK ^

The gate's own delay and the two buffer levels below it bring its ten
registers back in line with the free ones, and the gating checks keep 206 ps
of setup slack. Two other trees were built from the same placement to compare.
Arrivals are the late ones at the slow corner, with placement parasitics.

=====================================  ==========  ==========  ==========  ==============  =======
tree                                   free        gated       skew at     clock buffers   hold
                                       registers   registers   registers   (gate pins)     buffers
=====================================  ==========  ==========  ==========  ==============  =======
stock, gates on a tree of their own    209 to 227  224 to 230  20.3 ps     185 (137 ps)    1,090
gates as plain sinks of the registers  178 to 198  273 to 287  109.1 ps    179 (191 ps)    1,140
no tree below the gates                209 to 227  194 to 209  32.7 ps     89 (138 ps)     1,080
=====================================  ==========  ==========  ==========  ==============  =======

Gates as plain sinks (``-no_insertion_delay``) clock the gated registers 90 ps
late. Skipping the nets below the gates saves 96 buffers, which switch only
while a bank is written, but leaves the gated registers 17 ps early. The stock
tree was kept. Sign-off measures 19.3 ps of skew over the registers at the slow
corner and 8.0 ps between the port registers and the mean arrival, against a
bar of 44 ps.

Static drop
-----------

The first routed tile passed every check but one::

    FAIL  ir           1 of 2 items passed, 307 s
            fail drop/VDD: 1.1014 % (at most 1), 7.71 mV at _1873_ (59.481, 30.51)

The worst point lies 0.5 um inside the east edge of the core. The M5 straps
started half a pitch further in than the leftover width required, so five
straps left 7.9 um of M1 and M2 rail beyond the outer straps on each side, fed
from one end only. With the offset reduced to half the leftover width, six
straps leave 2.5 um at each edge. The grid, routing and timing stayed clean.

================  ================  =================
figure            five M5 straps    six M5 straps
================  ================  =================
drop on VDD       1.10% (7.71 mV)   0.72% (5.02 mV)
setup slack, SS   26.0 ps           26.9 ps
hold slack, FF    16.4 ps           16.2 ps
================  ================  =================

Results by stage
----------------

Figures come from one corner a session, the placed tile at the slow corner
alone and with ideal clocks. The clock tree and global route use estimated
parasitics, the final row the extracted SPEF. Skew and insertion delay are over
the registers, midway between early and late arrival.

============  ==============  =============  ============  =============  ========  ======  =====
stage         setup slack,    hold slack,    skew,         insertion,     overflow  cells   util.
              SS / FF (ps)    SS / FF (ps)   SS / FF (ps)  SS / FF (ps)                     (%)
============  ==============  =============  ============  =============  ========  ======  =====
placement     +6.2 / n.a.     +27.9 / n.a.   n.a.          n.a.           n.a.      18,765  59.9
clock tree    -6.3 / +265.7   +41.3 / +19.8  17.4 / 11.0   202.5 / 115.7  n.a.      20,197  63.9
global route  +7.3 / +265.2   +42.8 / +20.0  18.2 / 14.4   208.0 / 119.5  0         20,293  64.1
final         +26.9 / +278.3  +39.6 / +16.2  19.3 / 13.3   186.0 / 109.0  0         20,293  64.1
============  ==============  =============  ============  =============  ========  ======  =====

After the tree, one endpoint missed setup by 6.3 ps, which global-route repair
took back. TNS is zero wherever the worst slack is positive. Detailed routing ended with
no violation, and sign-off's DRC found none beyond the rules that stock blocks
also break (5,809 markers in 15 rules). Cell area is 2,637.9 um2 on a core of
4,151.7 um2, with 2.1% of the cells in SLVT. From synthesis to GDS the flow
took 24 minutes on 8 threads, 14.5 of them in detailed routing.

Not checked
-----------

- ASAP7 has no antenna rules, so the antenna check had nothing to judge.
- Sign-off's DRC ran on 36 of the die's 56 windows.
- 36 of 4,432 compare points of the RTL check rest on 20,000 random cycles.
- The Liberty views and the LEF abstract are not yet read back by the top.
- Utilization after routing is 64.1%, six points above the planned 58%, which
  holds at placement. The final database is held to at most 66%.
