Chaozhou-CPR specification
==========================

Chaozhou-CPR recovers the carrier phase of a probabilistically shaped 64-QAM
stream by blind phase search with MAP slicing. It takes a block of eight
symbols in every cycle of the 1.125 GHz core clock (888 ps), estimates the
phase of each block from a window of five blocks, and returns the de-rotated,
sliced block exactly 28 cycles after the input register captured it. A
coherent DSP for a 144-GBd line carries 32 instances, 16 per polarization, so
each instance runs at 9 GBd.

The block is hardened as two levels. ``cpr_tile`` is a hardened partition
that is placed eight times (``u_tile_0`` to ``u_tile_7``) and holds the
search. ``cpr_top`` holds the feeder, the symbol delay buffer, the phase
selector and unwrap, the de-rotation and MAP slicing datapath, the APB
interface, the profile store and the loader.

The parameter ``PHASES_PER_TILE`` (written P below) sets the number of test
phases in each tile. It is 4. Every width and table derives from P, and the
design is also correct at P = 3. P = 5 would need an 8-bit phase index and is
not supported. The tables and ranges given below are those of P = 4.

Number formats
--------------

Every signal is an integer. Symbols, coefficients and thresholds are two's
complement, and distances, weights and metrics are unsigned.

Rounding is to nearest with ties toward plus infinity. A value ``v`` that is
divided by ``2^k`` and rounded is ``floor((v + 2^(k-1)) / 2^k)``, written
``rnd_k(v)``. Saturation clamps a value to the range of its result field and
is written ``sat_n`` for an n-bit field (signed fields for symbols, unsigned
for distances and sums).

Constellation and scale
-----------------------

The input symbols are 64-QAM at 12 LSB per unit amplitude. The levels of each
axis are -84, -60, -36, -12, 12, 36, 60 and 84, which leaves room for a corner
point (84, 84) rotated by 45 degrees (119 on one axis) inside the 8-bit range.
Level index ``k`` (0 to 7) denotes level ``24k - 84``. The nominal decision
thresholds between neighbouring levels are ``24j - 96`` for j = 1 to 7, that is
-72, -48, -24, 0, 24, 48 and 72.

Each point lies on one of nine rings of equal energy. With the magnitude index
``m = |2k - 7| >> 1`` of each axis (0 for the inner levels, 3 for the outer
ones), the ring index is given by this table. Ring indices 9 to 15 are not
used by any point, but their ring-weight entries exist and can be written.

=========  ======  ======  ======  ======
m_I        m_Q 0   m_Q 1   m_Q 2   m_Q 3
=========  ======  ======  ======  ======
0          0       1       3       5
1          1       2       4       6
2          3       4       5       7
3          5       6       7       8
=========  ======  ======  ======  ======

Rings 0 to 8 have the energies 2, 10, 18, 26, 34, 50, 58, 74 and 98 in units of
the squared half level spacing. Points (5, 5) and (1, 7) share ring 5.

Since the symbols are shaped with a Maxwell-Boltzmann distribution, the prior
of a point depends only on its ring. The profile gives a log-prior for each
ring entry, and the loader turns it into a ring weight that is added to the
squared distance.

Datapath
--------

Input register
~~~~~~~~~~~~~~

The input register captures ``in_valid``, ``in_frame`` and ``in_data`` at every
rising edge of ``clk`` while the core is out of reset. Symbol ``k`` of a block
is ``in_data[16k+15:16k]``, with I in the upper byte. ``in_frame`` marks the
first block of a frame and is only meaningful with ``in_valid``. While the core
is in reset, the captured ``in_valid`` is 0.

Feeder
~~~~~~

The feeder takes symbols 0 and 4 of each block (every fourth symbol), rounds
each axis to 6 bits and broadcasts the two search symbols to the tiles.

``f(x) = sat_6(rnd_2(x))``

The result lies in -32 to 31, so an input of 126 or 127 saturates to 31. Search
symbol 0 comes from symbol 0 and search symbol 1 from symbol 4. ``srch_data``
carries search symbol ``s`` in bits ``[12s+11:12s]``, with I in the upper six
bits. ``srch_valid`` is the block's ``in_valid``. ``srch_swap`` is 1 on the
marked block on which a bank swap lands (see `Bank swaps`_).

Rotation units
~~~~~~~~~~~~~~

Tile ``t`` holds the global test phases ``g = P*t`` to ``P*t + P - 1`` out of
``8P`` phases that span a quarter turn. Phase ``g`` stands for the angle
``theta_g = 2*pi*g / (32P)``, so the resolution is 2.8125 degrees at P = 4.
Each tile has ``2P`` rotation units, one for each pair of search symbol ``s``
and local phase ``j``.

A rotation unit multiplies the symbol ``x = x_I + i*x_Q`` by ``exp(-i*theta)``
with 6-bit coefficients of radius 31:

``C_g = rnd_0(31*cos(theta_g))`` and ``S_g = rnd_0(31*sin(theta_g))``

``y_I = rnd_3(x_I*C + x_Q*S)`` and ``y_Q = rnd_3(x_Q*C - x_I*S)``

Each of the four products is a radix-4 Booth multiply with the coefficient as
the multiplier (three Booth digits). The result keeps two fraction bits of the
6-bit symbol scale, so ``y`` is in the units of the 8-bit input (12 LSB per
unit) and lies within -176 to 175 (9 bits). The coefficients of the tile's phases
come from a table addressed by ``P*tile_index + j`` and are registered.

Search coefficients at P = 4 (C, S):

====  ========  ====  ========  ====  ========  ====  ========
g     C, S      g     C, S      g     C, S      g     C, S
====  ========  ====  ========  ====  ========  ====  ========
0     31, 0     8     29, 12    16    22, 22    24    12, 29
1     31, 2     9     28, 13    17    21, 23    25    10, 29
2     31, 3     10    27, 15    18    20, 24    26    9, 30
3     31, 5     11    27, 16    19    18, 25    27    8, 30
4     30, 6     12    26, 17    20    17, 26    28    6, 30
5     30, 8     13    25, 18    21    16, 27    29    5, 31
6     30, 9     14    24, 20    22    15, 27    30    3, 31
7     29, 10    15    23, 21    23    13, 28    31    2, 31
====  ========  ====  ========  ====  ========  ====  ========

Slicing and distance
~~~~~~~~~~~~~~~~~~~~

Each axis of ``y`` is sliced to the nearest level. The level index is the
number of nominal thresholds that the value reaches:

``k = count of j in 1..7 with y >= 24j - 96``

A value on a threshold goes to the upper level. The error of each axis is
``e = y - (24k - 84)`` and lies in -92 to 91. The squared distance is

``D = sat_12(e_I^2 + e_Q^2)``

which saturates for points far outside the grid. The ring index ``r`` of the
point ``(k_I, k_Q)`` comes from the ring table.

Ring-weight file and metric
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile holds a ring-weight file of two banks of sixteen 10-bit entries in
standard-cell flip-flops, with one write port and ``2P`` read ports, one for
each rotation unit. One bank is active and the other is the shadow. Each unit
reads the weight ``W`` of its ring index from the active bank and forms the
metric

``M = sat_12(D + W)``

The path from the registered ring index through the read and the add to the
registered metric takes one cycle.

The loader writes only the shadow bank, one entry a cycle, while every read
port reads the active bank. Each entry is written through its own clock gate.

Block sum, window and phase minimum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each local phase ``j`` the two symbol metrics form the block metric
``B_j = M_0j + M_1j`` (at most 8190). A block slot without ``srch_valid``
contributes ``B_j = 0`` to every phase. The window sum of the slot ``m`` is

``Q_j(m) = sat_15(B_j(m) + B_j(m-1) + B_j(m-2) + B_j(m-3) + B_j(m-4))``

Slots are counted in clock cycles, so a gap in the stream is a slot with
``B = 0``. Block metrics from before the last core reset count as 0. The
window that ends at slot ``n+2`` is centred on slot ``n``, so each block's
phase is decided with two blocks of look-ahead and two of history.

Each tile returns the lowest window sum and its local phase, with ties to the
lower phase, together with the ``srch_valid`` of the centre slot:
``res_metric = Q_j*``, ``res_phase = j*`` and ``res_valid``.

Selector and unwrap
~~~~~~~~~~~~~~~~~~~

The selector registers the eight tile results and takes the minimum over all
``8P`` phases, with ties to the lower global index ``g = P*t + j``. The
selected index ``idx`` lies in ``0`` to ``8P - 1`` and is only known modulo a
quarter turn. The unwrap extends it to a full-turn index ``u`` of 7 bits in
``0`` to ``32P - 1``, by the step of at most an eighth of a turn:

``d = ((idx - (u mod 8P) + 4P) mod 8P) - 4P``

``u_new = (u + d) mod 32P``

The unwrap register is updated only for a valid block (``res_valid`` of the
centre slot), and holds its value over gaps. It is 0 after a core reset. The
updated value is the phase index of that block.

De-rotation
~~~~~~~~~~~

Each of the eight symbols of the block is de-rotated by ``phi_u = 2*pi*u /
(32P)`` with 7-bit coefficients of radius 63:

``C'_u = rnd_0(63*cos(phi_u))`` and ``S'_u = rnd_0(63*sin(phi_u))``

``z_I = sat_8(rnd_6(x_I*C' + x_Q*S'))`` and ``z_Q = sat_8(rnd_6(x_Q*C' - x_I*S'))``

Each product is a radix-4 Booth multiply of the 8-bit symbol by the 7-bit
coefficient (four Booth digits). The table holds the first quadrant and
follows the others by symmetry: for ``u = 32q + v`` (at P = 4) the coefficient
pair is ``(C'_v, S'_v)`` rotated by ``q`` quarter turns, that is ``(C, S)``,
``(-S, C)``, ``(-C, -S)`` and ``(S, -C)`` for q = 0 to 3. The table below
gives ``(C'_v, S'_v)`` for v = 0 to 31 at P = 4.

====  ========  ====  ========  ====  ========  ====  ========
v     C', S'    v     C', S'    v     C', S'    v     C', S'
====  ========  ====  ========  ====  ========  ====  ========
0     63, 0     8     58, 24    16    45, 45    24    24, 58
1     63, 3     9     57, 27    17    42, 47    25    21, 59
2     63, 6     10    56, 30    18    40, 49    26    18, 60
3     62, 9     11    54, 32    19    38, 51    27    15, 61
4     62, 12    12    52, 35    20    35, 52    28    12, 62
5     61, 15    13    51, 38    21    32, 54    29    9, 62
6     60, 18    14    49, 40    22    30, 56    30    6, 63
7     59, 21    15    47, 42    23    27, 57    31    3, 63
====  ========  ====  ========  ====  ========  ====  ========

At P = 4 no coefficient is halfway between integers, so the quadrant rule
and the formula give the same table. At P = 3 some are (``63*sin`` of 30
degrees), and the table is then defined by the quadrant rule applied to the
first quadrant.

MAP slicer
~~~~~~~~~~

Each de-rotated axis is compared with the seven thresholds of its axis from
the active threshold set, ``T_I[1..7]`` and ``T_Q[1..7]`` (8-bit signed). The
level index is the number of thresholds that the value reaches:

``level_I = count of j in 1..7 with z_I >= T_I[j]``

and likewise for Q. Thresholds need not be in order. The profile sets them for
the shaping and the noise, and after a core reset both threshold sets hold the
nominal values -72, -48, -24, 0, 24, 48 and 72 on both axes.

Output register
~~~~~~~~~~~~~~~

The output register drives the demapper: ``out_soft[16k+15:16k]`` is
``{z_I, z_Q}`` of symbol ``k``, ``out_hard[6k+5:6k]`` is ``{level_I,
level_Q}``, ``out_phase`` is the block's unwrapped index ``u``, and
``out_valid`` and ``out_frame`` are the block's ``in_valid`` and ``in_frame``.
When ``out_valid`` is 0, every other output is 0.

Delay buffer
~~~~~~~~~~~~

The symbols wait for their phase in two ``fakeregfile_64x64`` two-port SRAMs
used as one circular buffer. Symbols 0 to 3 travel along a north strip and
symbols 4 to 7 along a south strip of pipeline registers to the SRAMs in the
east band. Each SRAM word holds the four symbols of one strip (64 bits). The
write and read addresses advance by one every cycle, valid or not, and stand a
fixed distance apart, so the buffer needs no flow control. Its contents after
power-up do not matter, since the valid bit travels in registers beside it.

A slot without a valid block neither writes nor reads the SRAMs, to save their
power in gaps. Whether such a slot writes its entry shows at no port of either
level, since each entry is read only by the slot that wrote it, 20 cycles
later, and is written again before its next read. Both addresses also restart
together after a core reset.

Pipeline and latency
--------------------

Block ``n`` is captured by the input register at edge 0 and by the output
register at edge 28. Its phase needs the window that ends at block ``n+2``,
which is captured at edge 2, so the search chain starts from edge 2.

==============================  =======  =============  ==============
stage                           cycles   edge (n + 2)   place
==============================  =======  =============  ==============
input register                  0        0              west band
feeder                          1        1              west band
broadcast                       2        3              west band, channel
tile input register             1        4              tile
rotation                        2        6              tile
slice and distance              1        7              tile
ring-weight read and add        1        8              tile
block sum                       1        9              tile
window sum                      1        10             tile
phase minimum, result register  1        11             tile
transfer to the selector        1        12             channel
minimum over 8P phases          2        14             east band
unwrap                          1        15             east band
phase delay line                6        21             east band
coefficient look-up             1        22             east band
de-rotation                     2        24             east band
MAP slice                       1        25             east band
output register                 1        26             east band
==============================  =======  =============  ==============

The edge column counts from the capture of block ``n+2``, so the output
register of block ``n`` loads at edge 2 + 26 = 28. The six cycles of the phase
delay line are the reserve of the 28-cycle bound. They stand on the 7-bit
phase, where they cost the fewest registers, and can be moved to the
broadcast or the transfer to the selector where placement calls for a wire
stage. The delay buffer brings the symbols of block ``n`` to the de-rotation
input register at edge 24 (from block ``n``'s own capture), so that they meet
their coefficients there.

The latency is exactly 28 cycles for every block and does not depend on
gaps, frame markers, loads or swaps. Throughput is one block of eight symbols
in every cycle, with no bubbles.

Profiles and the loader
-----------------------

Profiles
~~~~~~~~

The profile store is one ``fakeram7_256x32`` single-port SRAM that holds
sixteen profiles of sixteen 32-bit words. Word ``w`` of profile ``p`` lies at
SRAM address ``16p + w``. Software writes the profiles over APB through the
SRAM window.

=======  ===========  ==================================================
bits     word         meaning
=======  ===========  ==================================================
11:0     0 to 15      log-prior ``LP_w`` of ring entry ``w`` (unsigned)
23:16    0 to 6       I threshold ``T_I[w+1]`` (signed)
31:24    0 to 6       Q threshold ``T_Q[w+1]`` (signed)
=======  ===========  ==================================================

Bits 15:12 of every word, and bits 31:16 of words 7 to 15, are not used.

Loading
~~~~~~~

A load reads the sixteen words of the profile selected by ``PROFILE``, one a
cycle, and scales each log-prior by the ``NOISE`` register:

``W_w = min(1023, rnd_6(LP_w * NOISE))``

so a ``NOISE`` of 64 gives ``W = LP`` up to saturation. It writes ``W_w`` into
entry ``w`` of the shadow bank of every tile, and ``T_I[1..7]`` and
``T_Q[1..7]`` into the shadow threshold set. ``PROFILE`` and ``NOISE`` are
sampled when the load starts. A load is complete when its last write has
reached every tile and the shadow threshold set, at most 40 cycles after it
starts.

Bank swaps
~~~~~~~~~~

A swap makes the shadow bank of every tile and the shadow threshold set
active, for exactly one marked block and every block after it. When a swap
starts (see `Request order`_) it is armed. The arm reaches the feeder through
two registers, so the swap lands on the first valid block with ``in_frame``
that the input register captures two or more cycles after the swap starts,
and that block carries ``srch_swap``.
The tiles change banks when that block reaches the ring-weight read, and the
slicer changes threshold sets when it reaches the MAP slice, so every symbol
of the block and of later blocks uses the new profile in both places. Counted
from the edge ``m`` at which the input register captures the marked block,
``srch_swap`` reaches the tiles' input registers at edge ``m + 4``, the tiles
read the new bank at edge ``m + 8`` and the slicer registers the block with
the new thresholds at edge ``m + 27``. The swap is complete at edge
``m + 29``, when the marked block leaves the output register. A swap that
waits behind another starts at edge ``m + 29`` of the one before it, so with
frames of 29 or 30 blocks it misses the next marker and lands on the one
after. An armed swap waits for a marker without limit, and a core reset
cancels it.

Request order
~~~~~~~~~~~~~

Loads and swaps are requested by writing ``CTRL`` and are carried out one at a
time, in the order in which they were requested. A request starts at the
``clk`` edge at which the core performs its ``CTRL`` write if no request is in
progress or waiting, and otherwise at the edge at which the request before it
completes. A load starts only when every earlier swap is complete, so it never
writes a bank that a marked block is about to activate. A swap is armed only
when every earlier load is complete, so the weights that it activates are
whole. The sequence swap, load, swap thus lands the first swap, then loads,
then lands the second swap on a later marker.

One request is in progress at a time, and at most one load and one swap can
wait behind it. A ``CTRL`` write that asks for a kind of request that is
already waiting is refused with ``apb_pslverr`` and has no effect. A write with
both ``LOAD`` and ``SWAP`` set asks for a load followed by a swap, and is
refused whole if either is refused.

Profile store access
~~~~~~~~~~~~~~~~~~~~

The SRAM has one port, shared by APB and the loader. The loader has priority.
The loader reads the store at the second to seventeenth ``clk`` edges after
the load starts. A window access performed at the first edge after the start
goes ahead of these reads, and one that arrives later is carried out after the
load has read its last word, so the load reads the profile as it was at the
first edge after it started.

APB interface and clock crossing
--------------------------------

The APB3 slave runs on ``pclk`` (200 MHz), asynchronously to ``clk``. It is
the only clock crossing of the block. The registers, the profile store and the
loader are in the ``clk`` domain.

The ``pclk`` side captures each transfer into holding registers in its setup
phase and toggles a request at the next edge, which ends the first access
cycle. The ``clk`` side synchronizes the toggle, performs the access, holds
the read data and toggles an acknowledge back, which the ``pclk`` side
synchronizes before it completes the transfer with ``apb_pready``. The
holding registers are qualified data under these two synchronizers. The core
performs the access 3 to 5 ``clk`` cycles after the edge at which the request
toggles, and acknowledges a window read one cycle later. A window access
waits up to 16 more cycles while the loader reads the profile store. The
``pclk`` side completes the transfer at the fourth or fifth ``pclk`` edge
after the acknowledge.

The request toggle changes from a send flag that ``presetn`` clears at once,
so a transfer that meets ``presetn`` is performed whole or not at all.

The request and acknowledge toggles change for real transfers, and are
cleared only while their own side is in reset and the other side is seen to
have stopped decoding them. A reset of one domain can therefore never appear
to the other domain as a toggle. Each side learns of the other side's reset
through a synchronized status flag.

* ``p_alive`` (``pclk`` domain) is 0 while the ``pclk`` side is in reset and 1
  from the cycle after its reset is released.
* ``c_open`` (``clk`` domain) is 0 while the core is in reset, from the moment
  ``rst_n`` falls, and while it sees ``p_alive`` at 0. It rises only when the
  core is out of reset, sees ``p_alive`` at 1 and has no access in progress.
* ``decode_open`` (``clk`` domain) has the same next state as ``c_open``, but
  the core reset clears it at a ``clk`` edge rather than at once, so a request
  can still be decoded at the first ``clk`` edge after ``rst_n`` falls. While
  ``decode_open`` is 0 the ``clk`` side decodes no request and keeps its copy
  of the request toggle equal to the synchronized toggle.
* The ``pclk`` side is linked when it has seen ``c_open`` at 1 for two
  cycles. While it is not linked, it decodes no acknowledge and keeps its copy
  of the acknowledge toggle equal to the synchronized toggle.

While the ``pclk`` side is linked and sees ``c_open`` at 1, it takes each
transfer in its setup phase and carries it to the core. A transfer that is not
taken in its setup phase, because the ``pclk`` side is in reset, not linked or
no longer sees ``c_open`` at 1, is completed in the first cycle of its access
phase with ``apb_pslverr`` at 1 and no effect. For a transfer whose access
phase began during a reset of the ``pclk`` side, that is its first cycle
after the reset. A transfer that is waiting for its acknowledge when the link
drops is completed at once with ``apb_pslverr`` at 1, unless its acknowledge
arrives in the same cycle. Such a transfer has been performed once or not at
all, never twice.

Resets
------

The block has two resets, both active low and asserted asynchronously.

``rst_n`` resets the core. It is released through a two-stage synchronizer
and a distribution register, so the core leaves reset at the third rising edge
of ``clk`` after ``rst_n`` rises, and the input register first accepts a block
at the fourth. The tiles get a registered copy of the core reset as a
synchronous reset. A core reset clears every pipeline valid bit and every
window sum, sets the unwrap register to 0, clears both weight banks in every
tile (each entry's clock gate is opened during reset for this), makes bank 0
active, sets both threshold sets to the nominal values, sets ``PROFILE`` to 0
and ``NOISE`` to 64, and empties the request queue. It does not change the
SRAM contents. While the core is in reset, ``out_valid`` and every other
output of the datapath are 0 and no block is accepted. The ``pclk`` side sees
a core reset within three ``pclk`` cycles. A transfer taken before then, or
waiting for its acknowledge, completes by the fifth ``pclk`` edge after
``rst_n`` falls, with ``apb_pslverr`` at 1 unless the core has acknowledged it
by the first ``clk`` edge after the fall, and is performed once or not at all.
``rst_n`` must stay low for at least 16 ``clk`` cycles and 3 ``pclk`` cycles,
with both clocks running, so that the tiles, the weight banks and the other
domain all see it. A shorter pulse that spans at least one rising edge
of ``clk`` resets the core as a full reset does, with the same release timing,
and holds the tiles in reset for at least 3 cycles, but the ``pclk`` side may
miss it. No transfer may therefore be in progress from such a pulse until 16
``clk`` cycles after it.

At the top, ``out_valid`` and every other datapath output are 0 from the
moment ``rst_n`` falls until the first block accepted after the release
leaves the output register, 28 cycles after its capture. A tile shows its
reset at its own ports, counted from the first edge at which its input
register takes ``rst_n`` at 0: ``res_valid`` is 0 from the second edge on,
and ``res_metric`` and ``res_phase`` are 0 from the third, for as long as
``rst_n`` stays 0. A tile reset of at least the tile's own minimum of 3
cycles empties the window. After it, ``res_metric`` and ``res_phase`` stay 0
until the result of the first valid search block is registered, 7 edges after
that block's capture, and ``res_valid`` stays 0 until that block is the
centre slot, 9 edges after its capture.

``presetn`` resets the ``pclk`` side of the APB interface only. It is released
through a two-stage synchronizer. While the ``pclk`` side is in reset,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and no transfer is
taken. The core, its registers and the datapath carry on unchanged.
``presetn`` must stay low for at least 4 ``pclk`` cycles with ``pclk``
running. After both resets have been released, the link comes up within 16
``pclk`` cycles.

Both resets must be asserted together at power-up. Later they may be
asserted alone or together, in either order, at any time, including during a
transfer. The block must be reset together with the
equalizer stream: blocks that are in the pipeline when ``rst_n`` falls are
lost.

Modes, scan and clock gating
----------------------------

The block has two modes. In ``func`` the core clock runs at 888 ps and
``pclk`` at 5 ns, with ``scan_en`` at 0. In ``shift`` both clocks run at 10 ns
and ``scan_en`` is 1, so every scan flip-flop takes its scan input and every
clock gate is open. Full scan uses the kit's SDFH flip-flops, swapped in and
stitched after synthesis, with one chain family for each clock domain. The
tile has four chains. The top has eight, of which chains 0 to 3 pass through
the tiles, chains 4 to 6 hold the top's ``clk`` registers and chain 7 holds
its ``pclk`` registers. The scan ports stand in the RTL with outputs tied low.

Clock gates come only from the ``cpr_clock_gate`` wrapper, whose test enable
is ``scan_en``. Each ring-weight entry has its own gate. The flip-flops of the
reset synchronizers, of the bridge's status flags and of its send flag have
asynchronous resets and are not scanned.

Floorplan
---------

The outline is about 2:1, long from west to east, with the symbols entering on
the west edge and leaving on the east edge, where both neighbours abut. The
eight tiles form two rows of four with channels of at most 12 um between
them. North-row tiles are placed R0 with their pin edge to the south and
south-row tiles MX, so that every tile pin faces the middle channel.

==================  ======================================================
region              contents
==================  ======================================================
west band           input register, feeder, broadcast drivers, strip drivers
middle channel      broadcast from west to east, tile results to the
                    selector, ring-weight writes from the loader
north, south strip  delayed symbols, 64 bits each, in pipeline registers
east band           delay SRAMs with their pins toward the de-rotation,
                    selector, unwrap, de-rotation, slicers, output
                    register, and at its north end the profile SRAM,
                    loader and APB logic
==================  ======================================================

The core clock enters at the middle of the north edge. A buffer in the north
strip drives a trunk to a buffer at the die centre in the middle channel, and
that drives a spine buffer on each side, midway between the clock pins of two
tile columns. The spine buffers feed a tap buffer for each tile column and
for the middle channel (west and east halves), and a riser buffer in the
neighbour channel of each half, which feeds a tap for each quarter of the
north and south strips. The centre buffer also drives a west band buffer
beside the west spine buffer, which feeds the west band's taps (north and
south halves), and a buffer at the east end of the spine, which feeds three
taps in the east band, one for each third of its height. The trees of both
levels are built from SLVT buffers, and the tile's clock gates are SLVT
cells. Every tap stands at the centre of its registers, and the
tree builder grows the leaf trees below the registers' taps. The trunk, spine
and riser nets are routed at twice the minimum spacing. Each SRAM gets a leaf
buffer of its own beside the nearest register leaf of the east band, on the
same parent net, so that it is clocked with the logic around it without
lengthening that leaf.

The taps are balanced after the tree is built. A tile's registers count at
the arrival on its clock pin plus the tile's own insertion delay from its
slow view. Buffers are added in series ahead of each early tap until its
mean arrival at SS lies within about 8 ps of the latest region's, and the
last few picoseconds are taken up by the tap's drive strength. Every register
of ``clk``, the tiles' included, must lie within 44 ps (5% of the period) of
every other at SS and at FF, and so within the port-skew bar of sign-off.
Hold misses left after routing are repaired on the routed database with a
margin of 5 ps. Inside a tile the ring-weight file
sits in the middle with the rotation units around it, and the input, window
and minimum logic lie along the pin edge.

Tiles route up to M6 and the top up to M7. M8 and M9 carry the top's power
grid. The static IR-drop limit of 3% is shared as 1.0% in the tile and 2.0% at
the top.

The top's M6 straps continue the rows of the tiles' M6 supply pins through the
bands, strips and channels, so that each half of the die has its M6 pairs on
one 5.4 um pitch. M8 runs parallel to them, in pairs of 0.8 um straps that
fill the gaps between the rows, 1 um clear of every via stack, over the tiles
as well as beside them. M9 has 2 um straps on a 6 um pitch, a third of the
layer for each rail. M6 joins M9 by stacked vias at every crossing, on the
tiles' pins and on the top's own straps, with at most four cuts a row so that
the M7 pads stay within the width that M7 allows across its direction. The
supply bumps are taken to stand in three rows 50 um apart through the die's
centre, 25 um apart along each row with the rails alternating. Each delay
SRAM draws about 3 mW from a footprint 8 um wide, so both are centred on the
outer bump rows.

Main sizes
~~~~~~~~~~

The tile's core is sized for 58% utilization on the final layout, counted as
the area of every cell but fill (taps included) over the core, within one
point. The first signed-off tile had 2,638 um2 of cells after the tree, its
repair and about 1,100 hold buffers, so the core is 61.506 x 73.980 um (4,550
um2, 1,139 sites by 274 rows, 1.2 times as tall as wide) inside a pin margin
of 1.08 um. The outline is 63.666 x 76.140 um (4,848 um2, at most 4,872, the outline of release 1.0 plus 0.5%).

The top's outline follows from the tile by query. Two rows of tiles with a
middle channel of 11.88 um, and north and south strips of 5.4 um, fix the
height at 177.12 um. Four tiles a row with 4.32 um between neighbours and a
west band of 8.64 um take 277.3 um of the width, and the 2:1 outline (354.24
um, 62,743 um2, at most 63,057) leaves an east band of 75.8 um. That band holds
the two delay SRAMs (8.36 x 28 um) and the profile SRAM (8.36 x 42 um), each
with about 10 um clear on its pin edge, and the de-rotation, slicing, selector
and control logic at a local density near 60%.

The planned sizes are those measured by class on the layouts at the new outline. The tile
places 20,337 cells (no fill or taps) at four test phases, against a planned
20,300. The top is synthesized flat, so that the de-rotation's constant
coefficient bits fold, and its own cells in its final layout (run
``aa64209d0e29-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``) break
down as follows.

=====================================================  ======
class                                                  cells
=====================================================  ======
registers                                              2,369
logic                                                  14,988
inverters                                              2,244
tie copies, one for each constant pin of a macro       161
port, scan port and timing-driven placement buffers    3,354
setup and design-rule repair buffers and clones        124
clock trunk, taps, leaf trees, splits and balance      320
hold buffers                                           1,756
total                                                  25,316
=====================================================  ======

The top's planned size is therefore 25,300 cells, under the limit of 38,000.
The target checks hold each level within 10% of its planned size. Scan links
(a scan flip-flop's output to the next scan input on the same clock leaf)
are repaired for hold to a 10 ps margin and every other path to 20 ps.

The port budgets of the tile give half of the period (444 ps) to the top's
side of every tile pin, since every tile input is launched by a channel
register of the top and every output is captured by a top register. The
tile keeps 888 - 444 - 25 = 419 ps for its pin buffer and register.
