Chaozhou-CPR interface
======================

This document gives what is seen at the ports and registers of ``cpr_top``
and of the hardened tile ``cpr_tile``. The arithmetic behind the data is in
the specification.

Top-level ports
---------------

All data ports of the core are timed to the rising edge of ``clk`` and the APB
ports to the rising edge of ``pclk``. The exception is the assertion of a
reset. The fall of ``rst_n`` forces ``out_valid`` and every other ``out_*``
port to 0, and the fall of ``presetn`` forces ``apb_prdata``, ``apb_pready``
and ``apb_pslverr`` to 0, without waiting for a clock edge. The bits need not
fall together, so a capture just after the fall can see ``out_valid`` at 1
with some data bits already 0.

===================  =====  =====  ======  =================================================
port                 dir    width  edge    description
===================  =====  =====  ======  =================================================
``clk``              in     1      north   core clock, 888 ps
``rst_n``            in     1      north   core reset, active low, asynchronous assertion
``pclk``             in     1      north   APB clock, 5 ns, asynchronous to ``clk``
``presetn``          in     1      north   APB reset, active low, asynchronous assertion
``in_valid``         in     1      west    block valid
``in_frame``         in     1      west    first block of a frame, qualified by ``in_valid``
``in_data``          in     128    west    symbol ``k`` in bits ``16k+15:16k``, I in the upper byte
``out_valid``        out    1      east    block valid, 28 cycles after capture
``out_frame``        out    1      east    frame marker of the block
``out_soft``         out    128    east    de-rotated symbols, same layout as ``in_data``
``out_hard``         out    48     east    ``{level_I, level_Q}`` of symbol ``k`` in bits ``6k+5:6k``
``out_phase``        out    7      east    unwrapped phase index of the block
``apb_psel``         in     1      north   APB select
``apb_penable``      in     1      north   APB enable
``apb_pwrite``       in     1      north   APB write
``apb_paddr``        in     12     north   byte address; bits 1:0 are ignored
``apb_pwdata``       in     32     north   write data
``apb_prdata``       out    32     north   read data, valid with ``apb_pready``
``apb_pready``       out    1      north   transfer complete
``apb_pslverr``      out    1      north   transfer refused, valid with ``apb_pready``
``scan_en``          in     1      south   scan shift enable, 0 in functional mode
``scan_in``          in     8      south   scan chain inputs
``scan_out``         out    8      south   scan chain outputs
===================  =====  =====  ======  =================================================

While ``out_valid`` is 0, ``out_frame``, ``out_soft``, ``out_hard`` and
``out_phase`` are 0. Every block that the input register accepts leaves the
output register exactly 28 cycles later, whatever the pattern of gaps and
markers. The timing budgets are 360 ps of outside delay on ``in_*`` and
``out_*`` and 2.2 ns on ``apb_*``, counted from the mean clock arrival at the
registers.

Registers
---------

The registers are 32 bits wide and lie in the ``clk`` domain. Bits that the
table does not name read as 0 and ignore writes.

=========  ===========  ======  =======  ===================================================
address    name         access  reset    fields
=========  ===========  ======  =======  ===================================================
0x000      ``CTRL``     W       0        bit 0 ``LOAD``, bit 1 ``SWAP``: write 1 to request
0x004      ``STATUS``   R       0        see below
0x008      ``PROFILE``  RW      0        bits 3:0, profile used by the next load
0x00C      ``NOISE``    RW      64       bits 7:0, weight scale of the next load (64 is unity)
0x400      ``WINDOW``   RW      none     word ``i`` of the profile store at 0x400 + 4i, i = 0 to 255
=========  ===========  ======  =======  ===================================================

``CTRL`` reads as 0, and a ``CTRL`` write with neither request bit set has
no effect. A write to ``STATUS``, and any access to an address in
0x010 to 0x3FF or 0x800 to 0xFFF, completes with ``apb_pslverr`` at 1 and has
no effect. A refused transfer returns ``apb_prdata`` at 0.

``STATUS`` fields:

=====  ================  ==========================================================
bit    name              meaning
=====  ================  ==========================================================
0      ``LOAD_BUSY``     a load is in progress
1      ``LOAD_WAIT``     a load waits behind the request in progress
2      ``SWAP_WAIT``     a swap waits behind the request in progress
3      ``SWAP_ARMED``    a swap is in progress and waits for a marked block
4      ``SWAP_LANDING``  a swap has landed and its marked block has not left yet
5      ``BANK``          number of completed swaps since the core reset, modulo 2
=====  ================  ==========================================================

Profile store words are laid out as in the specification (Profiles). The
store is not reset, so a profile must be written before it is loaded.

Transfers
---------

A transfer is taken in its setup phase (``apb_psel`` at 1 and ``apb_penable``
at 0). ``apb_pready`` is 0 while the transfer crosses to the core and back,
and rises for one cycle to complete it. A linked transfer has five or six
access cycles at the rated clocks, and up to nine while the loader holds the
profile store (Specification, APB interface and clock crossing).
``apb_prdata`` is 0 except in the cycle that completes a read.

Where requests meet
-------------------

==================================================  ==========================================================
case                                                outcome
==================================================  ==========================================================
``SWAP`` with no request in progress or waiting     lands on a marked block captured 7 or more ``clk`` cycles
                                                    after the ``pclk`` edge that ends the write's first access
                                                    cycle, on none captured less than 5 cycles after it, and on
                                                    either in between
``LOAD`` while a swap is in progress                the load waits until the swap is complete
``SWAP`` while a load is in progress                the swap waits, and is armed when the load is complete
swap, load, swap within one frame                   in order: first swap lands, load runs, second swap lands
                                                    on a later marker
``SWAP`` while a swap is armed or landing           the second swap is armed when the first is complete, so it
                                                    lands on a later marker
``LOAD`` or ``SWAP`` while one of its kind waits    refused with ``apb_pslverr``, no effect
``CTRL`` with ``LOAD`` and ``SWAP`` both 1          a load then a swap, or refused whole
swap with no marker                                 stays armed; later requests wait; a core reset cancels it
marker on a block with ``in_valid`` at 0            ignored
marker while no swap is armed                       passed to ``out_frame`` only
window access during a load                         performed after the load's last read of the store, unless
                                                    performed at the first edge after the load starts; the
                                                    load reads the profile as it was at that edge
``PROFILE`` or ``NOISE`` written during a load      used by the next load
transfer while ``presetn`` is low                   not taken; ``apb_pready`` stays 0
transfer in its access phase as ``presetn`` rises   completed with ``apb_pslverr`` in its first cycle after the
                                                    ``pclk`` side leaves reset
transfer while not linked                           completed in its first access cycle with ``apb_pslverr``
``rst_n`` falls near or during a transfer           completed by the fifth ``pclk`` edge after the fall, with
                                                    ``apb_pslverr`` unless the core has acknowledged it by the
                                                    first ``clk`` edge after the fall, and performed once or not
                                                    at all (Specification, Resets)
first transfer after ``presetn`` rises              completed with ``apb_pslverr`` until the link is up, which
                                                    takes at most 16 ``pclk`` cycles
block presented while ``rst_n`` is low              not accepted
blocks at the first three edges after ``rst_n``     not accepted; the block at the fourth edge is accepted
rises
blocks in flight when ``rst_n`` falls               lost; ``out_valid`` is 0 from then until accepted blocks
                                                    arrive
``presetn`` alone, during traffic                   datapath, registers and request queue carry on
==================================================  ==========================================================

Reset lengths
-------------

=============  ==========================================  ===============================================
reset          minimum low time                            released
=============  ==========================================  ===============================================
``rst_n``      16 ``clk`` cycles and 3 ``pclk`` cycles     core out of reset at the third ``clk`` edge
``presetn``    4 ``pclk`` cycles                           ``pclk`` side out of reset at the second edge
=============  ==========================================  ===============================================

Both clocks must run during either reset. A shorter pulse on ``rst_n`` that
spans a rising edge of ``clk`` resets the core alone, and no APB transfer may
be in progress from it until 16 ``clk`` cycles after it (Specification,
Resets).

Tile ports
----------

The tile has one clock. Every input is registered once at the pin edge and
every output comes straight from a register. All signal pins lie on one edge
of the tile.

=================  =====  =====  ==============================================================
port               dir    width  description
=================  =====  =====  ==============================================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset, active low, from a register of the top
``tile_index``     in     3      tile number ``t``, a constant at the top
``srch_valid``     in     1      search block valid
``srch_swap``      in     1      the block on which a bank swap lands
``srch_data``      in     24     search symbol ``s`` in bits ``12s+11:12s``, I in the upper six bits
``rw_wen``         in     1      write one shadow-bank entry
``rw_addr``        in     4      entry number
``rw_data``        in     10     weight
``res_valid``      out    1      ``srch_valid`` of the centre slot of the window
``res_metric``     out    15     lowest window sum of the tile
``res_phase``      out    2      local phase of the lowest sum (``clog2(P)`` bits)
``scan_en``        in     1      scan shift enable, also the test enable of every clock gate
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
=================  =====  =====  ==============================================================

A search block that the tile's input register captures at edge ``a`` is the
newest slot of the window whose result the output registers hold after edge
``a + 7``. That block reads the ring weights at edge ``a + 4``. A block with
``srch_swap`` makes the shadow bank active for itself and every later block,
and the former active bank becomes the shadow.

An entry written with ``rw_wen`` at edge ``a`` holds its new value after edge
``a + 1``. Writes always go to the shadow bank. The top never writes within
the cycles in which a marked block is on its way to the ring-weight read, so
a write never meets a swap.

While the tile's ``rst_n`` is 0 at its input register, the tile clears its
valid bits, its window sums and both weight banks and makes bank 0 active.
It must be held low for at least 3 cycles.
