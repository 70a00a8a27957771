APB bridge at a reset in mid-transfer
=====================================

Cause
-----

The ``pclk`` side loaded its holding registers (``hold_address``,
``hold_write``, ``hold_wdata``, 43 bits without a reset) and changed the
request toggle on one enable, ``take``, decoded in the first access cycle.
``take`` contained the output of the ``pclk`` reset synchronizer and the APB
inputs, which ``presetn`` and a master in the same reset drop at any time
with respect to ``pclk``. Where ``take`` fell inside the setup window of the
edge, each of the 44 flip-flops could resolve on its own, and the core, which
is not in reset, performed what the holding registers held. On the ``clk``
side the request was decoded from ``c_open``, which ``rst_n`` clears
asynchronously, so the access register, which drives the profile SRAM's
enables through the register file, could load from a signal that changed
between ``clk`` edges.

Fix
---

A transfer is taken in its setup phase. That edge loads the holding
registers and sets ``send``, whose reset is the ``pclk`` reset, applied
asynchronously. The toggle changes at the next edge, which ends the first
access cycle, from ``send`` and ``c_open`` as seen through its synchronizer.
A reset near the setup edge has cleared ``send`` by the toggle edge, and a
reset near the toggle edge finds the holding registers settled. A transfer
not taken in its setup phase is refused in its first access cycle. The toggle
changes at the same edge as before, so the duration of a transfer is
unchanged. The core decodes requests from ``decode_open``, which has the next
state of ``c_open`` and a synchronous reset, and ``c_open`` keeps its
asynchronous clear for the ``pclk`` side. ``send`` resets asynchronously and
stays out of scan with the other status flags.

Test
----

``make apb-reset`` (``tb/cpr_apb_reset_tb.v``, Icarus Verilog on the whole
top) stands in for gate delays by asserting ``presetn`` 20 ps after a
``pclk`` edge while chosen registers of the bridge are held across that edge,
as if they had seen the reset before it. It writes ``CTRL.SWAP``, then meets
a ``NOISE`` write with the reset at the setup edge, the first access edge
and the second, for five groups each (none, every holding register, the
address alone, the write flag and data, the toggle). Every access that the
core performs is logged from ``u_regs``, and after the reset ``NOISE`` and
``STATUS`` are read at the ports. It then drops ``rst_n`` 20 ps before the
``clk`` edge at which the core decodes a window write, twice, and requires the
access register's input to change only at ``clk`` edges.
``make apb-reset-fault`` plants the old bridge in two copies and requires the
check to fail on each for its own miss.

On the RTL of commit ``5698a04``::

    APB RESET PASS: 17 trials
    fault caught take_in_access: APB RESET FAIL: edge 2 group 1: the core performed a write of 000 with 00000002 in place of the NOISE write
    fault caught decode_from_c_open: APB RESET FAIL: the access register's input changed at 6011296 ps, 868 ps after a clk edge

On the RTL before it, the same bench gave, among seven misses::

    APB RESET FAIL: edge 2 group 1: STATUS reads 0000000c, a second SWAP is waiting
    APB RESET FAIL: edge 2 group 2: the core performed a write of 000 with 00000020 in place of the NOISE write
    APB RESET FAIL: edge 2 group 3: NOISE reads 00000002 (error 0)

The sign-off bench with coverage and mutants (29 of 30, the survivor of
1.1), the four-state check, ``make regress-short`` and ``make bench-tiles``
passed on the new RTL. The bench holds registers across an edge and cannot
show metastability itself, and the ``rst_n`` part checks the cause (an input
of the access register that changes between edges) rather than a corrupted
SRAM word, since the SRAM model ignores an unknown enable.

Layout
------

The top was built again from synthesis with the flow of 1.1, as run
``9bb64d1490eb-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``. The
bridge adds two flip-flops (``send`` and ``decode_open``), and synthesis gave
21,274 cells against 21,328. Global route read setup -3.4 ps,
within the floor of -10 ps for detailed routing, and the first repair round
found hold at -21.5 ps before it and +8.0 ps after it. From sign-off::

    setup/func/SS | 0.013238 ns (at least 0), u_control_slice.g_stage[2].valid$_SDFF_PN0_/QN to u_map_slicer.hard[46]$_DFF_P_/D
    hold/func/FF | 0.00913 ns (at least 0), block_valid$_SDFF_PN0_/QN to u_feeder.feed_data[0]$_SDFF_PP1_/SI
    slew/func/TT | 44.346 ps (at most 60), u_derotator.g_symbol[0].u_symbol.q_held_carry[2]$_DFF_P_/CLK; 0 of 2371 pins over
    SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===================================  ================  ================
figure                               1.1               bridge repair
===================================  ================  ================
setup, SS, func / shift (ps)         +19.5 / +359.1    +13.2 / +353.1
hold, FF, both modes (ps)            +9.6              +9.1
clock-pin slew, TT                   43.1 ps           44.3 ps
skew, SS / FF                        26.7 / 23.2 ps    24.3 / 28.9 ps
placed cells                         25,316            25,352
hold buffers                         1,756             1,851
wire length                          188,866 um        188,140 um
power, sign-off's estimate, TT       107.87 mW         108.16 mW
===================================  ================  ================

The setup margin at SS fell by 6.3 ps, on a path from the control pipe to
the slicer that the bridge does not touch. The placement as a whole differs
from that of 1.1, and the cause was not traced further. The first run of the
final target check read 859 flip-flops off their chains, because the chain
walk stopped at a hold buffer (``HB4xp67_ASAP7_75t_R``) on chain 5. The walk
passes hold buffers since, and reads chains of 759, 759, 760 and 86. From
gate-level activity the block draws 114.15 mW at TT (113.8 mW in 1.1).
