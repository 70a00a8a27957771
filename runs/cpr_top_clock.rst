Top clock hook and hold repair
==============================

The second full sign-off run left one register of 321 over the port-skew bar,
``u_strip_south/g_stage[1].value[50]`` at 47.3 ps from the mean at SS against
44.4 ps. It starts a scan chain, and the clock hook balanced only the
registers of ``in_*`` and ``out_*``. Three rebuilds of the top from the clock
tree on and one repair on the routed database followed. All of them start from
placement ``44affc83f289`` and use tile run ``b329ca02599f``.

Port registers from every data port
-----------------------------------

Run ``44affc83f289-3fa82d05f4eb`` took the port registers from every input
but the clocks, and from every output. That list included ``scan_en``, which
the flow's constraints leave free and which reaches every scan flip-flop, so
the hook fed leaf buffers from the level above all over the die. Sign-off's
``clocks`` check, run alone, failed::

    fail port_skew/func/SS/clk: 0.059256 ns (at most 0.0444), block_data[23]$_DFF_P_/CLK at 0.4212,
         mean 0.3619; 37 of 321 port registers over
    fail slew/func/TT: 68.248 ps (at most 60), u_derotator/g_symbol[3].u_symbol/i_held_sum[14]$_DFF_P_/CLK

The change was not kept. Run ``44affc83f289-b8650e21aa63`` takes the port
registers from ``in_*``, ``scan_in*`` and ``rst_n``, and from ``out_*`` and
``scan_out*``. Its worst port register was 39.0 ps from the mean, so the
port-skew item passed, but the same clock pin stayed over the slew limit::

    fail slew/func/TT: 62.114 ps (at most 60), u_derotator/g_symbol[3].u_symbol/i_held_sum[14]$_DFF_P_/CLK;
         2 of 2433 pins over

SRAM clock pins on a buffer of their own
----------------------------------------

Traced at TT with sign-off's extraction, the pin hangs on
``clknet_leaf_28_clk_regs``, which also carried both clock pins of the north
delay SRAM. The register is 3 um from the leaf buffer, but the net ran to the
SRAM's pins and the wire added 14.5 ps to reach it::

    10   62.7   36.1   35.7  276.8 ^ clkbuf_leaf_28_clk_regs/Y (BUFx24_ASAP7_75t_L)
                60.1   24.1  300.9 ^ u_delay_buffer/u_ram_north/u_macro/rclk (fakeregfile_64x64)
                60.6   14.5 1141.8 ^ u_derotator/g_symbol[3].u_symbol/i_held_sum[14]$_DFF_P_/CLK

In run ``44affc83f289-dadec2a1473a`` the hook gives each SRAM a buffer of the
leaf buffer's type beside it, fed from the same net, so the SRAM is still
clocked with the registers around it. The worst clock-pin slew at TT fell
from 62.1 to 25.8 ps and the port skew was 38.3 ps, but one hold path missed
at FF::

    fail hold/func/FF: -0.001341 ns (at least 0), scan_in[4] to u_strip_south/g_stage[0].value[48]$_DFF_P_/SI

The path runs from the port through the scan port buffer and two wire
buffers to the first register of chain 4, whose clock arrives 65 ps after the
input budget's reference register at FF. The flow's own report of the routed
top gives the same -1.3 ps, while global route had shown the worst hold at
+18.7 ps.

Hold repair on the routed top
-----------------------------

``make top-eco`` (``scripts/top_eco.tcl``) reads the routed database with the
flow's extraction for both corners, removes the fill, and runs
``repair_timing -hold`` with a margin of 5 ps inside an incremental global
route. Every unchanged cell is locked during the detailed placement, the
touched nets lose their wires, and detailed routing, fill, the final report
and the GDS follow in run ``44affc83f289-dadec2a1473a-eco-3de172cad9b6``. It
took 23 minutes::

    [INFO FLW-0930] top_eco: worst hold before the repair -1.0 ps at u_strip_south/g_stage[0].value[48]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0932] top_eco: worst hold after the repair 7.1 ps at u_strip_south/g_stage[2].value[18]$_DFF_P_/SI

Figures
-------

==========================  ==============  ==============  ==============  ==============
item                        second run      b8650e21aa63    dadec2a1473a    hold repair
==========================  ==============  ==============  ==============  ==============
setup, SS                   +16.8 ps        +19.6 ps        +27.0 ps        +27.0 ps
hold, FF                    +3.8 ps         +0.8 ps         -1.3 ps         +7.1 ps
port skew, SS               47.3 ps         39.0 ps         38.3 ps         38.4 ps
clock slew, TT              52.4 ps         62.1 ps         25.8 ps         25.8 ps
placed cells                31,184          31,285          31,328          31,329
==========================  ==============  ==============  ==============  ==============

The figures are those of sign-off's report. For the two middle columns they
come from the ``slack`` and ``clocks`` checks, run alone on each layout. The
last column is the whole sign-off run of the repaired top, with
``--record``, which gave SIGNOFF PASS in 21 minutes::

    PASS  slack        48 of 48 items passed, 124 s
    PASS  clocks       16 of 16 items passed, 239 s
    PASS  drc          3 of 3 items passed, 1226 s
    SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures now stand in ``runs/signoff.csv``. The target check of the
repaired top (``make top-final-check``) still misses the cell estimate
(31,329 against 19,000), the clock skew (102.0 ps at SS, 89.9 ps at FF,
against 44 ps) and the mean insertion (362.2 ps against 296 ps). The cell
counts are the top's own cells without fill, taps and macros.

Third full run
--------------

``make signoff`` ran whole on commit ``3ca5832``, with the layouts already
built, in 78 minutes. It failed only on the top's own target check.

=========================  ===========================================
step                       result
=========================  ===========================================
tile-signoff               SIGNOFF PASS cpr_tile (27 passed)
tile-final-check           all targets held
top-signoff                SIGNOFF PASS cpr_top (30 passed, record
                           included)
top-final-check            cells 31,329 against 19,000; skew 102.0 ps
                           (SS) and 89.9 ps (FF); insertion 362.2 ps
top-views                  written from the repaired top
fourstate                  pass
scan-tile                  SCAN PASS, 4 chains, 14 s
scan-top                   SCAN PASS, 8 chains of 2,904 to 86, 1,312 s
flat-timing                pass in all four runs: setup +17 ps (SS),
                           hold +6 ps (FF), crossings +10 ps at least
=========================  ===========================================

Clean checkout
--------------

``make signoff`` from a clean checkout of ``3ca5832`` rebuilt the tile and
the placed top to the same keys and the same placed database, and gave
SIGNOFF PASS for both levels, the top with its record within bounds (setup
+27.0 ps at SS, hold +6.2 ps at FF, port skew 39.7 ps, clock-pin slew 33.8 ps
at TT, 31,334 cells). The top's layout from the clock tree on was not the same
as the one above. The clock hook sorts the port registers by their database
handles, whose order follows memory addresses, so it fed other leaf buffers
and moved other registers (``block_data[60]`` in place of ``block_data[42]``
and so on). The repair then saw +1.4 ps before and +6.2 ps after, against
-1.0 and +7.1 ps. Its scan and flat-timing steps had not finished when this
record was written, so they are not counted here.

Not checked
-----------

- The rebuilds from the clock tree on were judged by sign-off's timing and
  clock checks only. DRC, LVS and IR drop ran only on the repaired layout.
- The clock hook's order is not repeatable, so a rebuild from the clock tree
  on gives a layout that differs from the recorded one, within the record's
  bounds in the one rebuild seen. Sorting the registers by name is the fix. It
  was not made here, since it changes the route's key and needs a new run.
