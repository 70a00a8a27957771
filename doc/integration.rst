Chaozhou-CPR integration
========================

Chaozhou-CPR sits in the receive path of a coherent DSP between the
equalizer and the demapper. The equalizer abuts its west edge and presents a
block of eight symbols in every cycle of ``clk``, and the demapper abuts its
east edge and takes the de-rotated, sliced block exactly 28 cycles later. A
DSP for a 144-GBd line places the block 32 times, 16 instances for each
polarization, each running at 9 GBd. The ports and registers are defined in
the Chaozhou-CPR interface and the arithmetic in the Chaozhou-CPR
specification.

Every figure of a layout in this manual is included from the Chaozhou-CPR
integration tables, which ``make integration-tables`` generates from the
hand-off views, the final layouts and the sign-off reports. Each table names
the run that it was read from. When the layouts are rebuilt, the tables are
generated again and this manual follows them.

Hand-off views
--------------

``make top-views`` writes the views of the final top level to
``build/flow/cpr_top/views``, and ``make tile-views`` those of the hardened
tile to ``build/flow/cpr_tile/views``. The file ``views.done`` in each folder
names the result folder of the run that the views were written from. The
tile is inside the top's views and is not placed by the integrator. Its
views are listed for completeness.

=======================  ====================================================================
file                     content
=======================  ====================================================================
``cpr_top.lef``          abstract: outline, signal pins, supply pins and obstructions
``cpr_top_slow.lib``     timing model at SS, with ``cpr_top_typical.lib`` (TT) and
                         ``cpr_top_fast.lib`` (FF)
``cpr_top.v``            final netlist, with the eight tiles as instances of ``cpr_tile``
``cpr_top.spef``         parasitics of the top's own nets
``cpr_top.sdc``          constraints of the final layout as the flow wrote them
``cpr_top.gds``          layout, with the tile's layout merged
``cpr_top_scan.txt``     scan chains in shift order
=======================  ====================================================================

The corners of the Liberty views are:

.. include:: integration_tables.rst
   :start-after: .. begin corners.
   :end-before: .. end corners.

What the views leave out is listed at the end of this manual.

Placement and abutment
----------------------

Outline
~~~~~~~

The block is a hard macro, about twice as long from west to east as it is
tall. Every table gives lengths in um from the lower-left corner
of the outline in the R0 orientation.

.. include:: integration_tables.rst
   :start-after: .. begin outline.
   :end-before: .. end outline.

The abstract obstructs each of the listed metal layers over the whole
outline, so no net of the surrounding design may cross the block.

Pin edges
~~~~~~~~~

The symbol inputs stand on the west edge and the demapper outputs on the east
edge. The clocks, the resets and the APB ports stand on the north edge, and
the scan ports on the south edge. Each pin is a rectangle that touches its
edge. A neighbour abuts with no routing channel when each of its pins of the
same net stands at the same position on the same layer, so that the two pins
meet across the shared edge.

.. include:: integration_tables.rst
   :start-after: .. begin edges.
   :end-before: .. end edges.

Each pin stands on a routing track of its layer, so the pitch along an edge
may alternate between neighbouring values. The exact centre of every pin is
in the pin list of the Chaozhou-CPR integration tables. The groups below give
the order along each edge.

West edge (equalizer side):

.. include:: integration_tables.rst
   :start-after: .. begin top-west.
   :end-before: .. end top-west.

East edge (demapper side):

.. include:: integration_tables.rst
   :start-after: .. begin top-east.
   :end-before: .. end top-east.

North edge (clocks, resets and APB):

.. include:: integration_tables.rst
   :start-after: .. begin top-north.
   :end-before: .. end top-north.

South edge (scan):

.. include:: integration_tables.rst
   :start-after: .. begin top-south.
   :end-before: .. end top-south.

Symbols 4 to 7 enter on the southern part of the west edge and symbols 0 to 3
on the northern part, with ``in_valid`` and ``in_frame`` between them at the
mouth of the middle channel. The east edge keeps the same order from south to
north, with each symbol's hard decision beside its soft value, and ends below
the profile SRAM in the north-east corner.

An instance placed MX, mirrored about the west-east axis, has each pin at the
height of the outline less its height in the table, and the order along the
west and east edges is reversed. Its neighbours must then mirror their own pin
order too.

The tile
~~~~~~~~

The tile's signal pins stand on its south edge in R0. The top places the
north row of tiles R0 and the south row MX, so that every tile pin faces the
middle channel.

.. include:: integration_tables.rst
   :start-after: .. begin tile-south.
   :end-before: .. end tile-south.

Supply grid
-----------

Straps at the boundary
~~~~~~~~~~~~~~~~~~~~~~

The top's grid ends in M9, with ``VDD`` and ``VSS`` straps that run north to
south over the whole outline. These straps are the supply pins of the
abstract. Below them, M8 runs west to east in pairs that fill the gaps between
the tiles' supply rows, and it stands in the final layout only, not in the
abstract. The tile's supply pins are its M6 straps, which the top reaches from
M9 by stacked vias.

.. include:: integration_tables.rst
   :start-after: .. begin supply-pins.
   :end-before: .. end supply-pins.

.. include:: integration_tables.rst
   :start-after: .. begin m8-summary.
   :end-before: .. end m8-summary.

Neither M8 nor M9 reaches the outline. Both stop short of the edges by the
distances given here and in the full M8 table of the Chaozhou-CPR integration
tables, so the block is fed from above through its M9 straps, not from a
neighbour's grid at the edge. A neighbour that continues the M9 pattern across
the west or east edge places its straps of each net at the centres of the
block's straps plus whole multiples of their pitch. The heights in the M8 table
let a neighbour line up its own M8 pairs with the block's.

Supply bumps
~~~~~~~~~~~~

The static drop analysis takes the supply bumps to stand in three rows 50 um
apart through the centre of the outline, 25 um apart along each row, with
``VDD`` on the centre bump and the nets alternating. A bump is 16 um across and
feeds every M9 strap of its net whose centre line lies beneath it, at the
bump's centre and 6 um to either side. ``make top-bumps`` prints these points
from the floorplan's grid, and the integration tables are generated only when
each of them lies on an M9 strap of its net in the final layout.

.. include:: integration_tables.rst
   :start-after: .. begin sources.
   :end-before: .. end sources.

The drop figures below hold only for bumps that feed the same straps at the
same points.

Static drop
~~~~~~~~~~~

The specification shares a static drop of 3% between the levels, 1.0% in the
tile and 2.0% at the top. Sign-off takes each level's drop with ideal supplies
at the points above (top) or at the tile's M6 pins (tile), so the tile's own
drop adds to the top's at the tile pins. The delay SRAMs and the profile SRAM
are abstract macros of the kit, whose current is an assumption of the
sign-off configuration. Each tile counts with the power of its own sign-off
run.

.. include:: integration_tables.rst
   :start-after: .. begin ir.
   :end-before: .. end ir.

The drop in the bumps, the package and the integrator's grid above the
supply points is not included, and no dynamic drop was analysed.

Clocks and resets
-----------------

Clock ports
~~~~~~~~~~~

========  ===========================  ============  ============
port      role                         func mode     shift mode
========  ===========================  ============  ============
``clk``   core clock                   888 ps        10 ns
``pclk``  APB clock, asynchronous      5 ns          10 ns
========  ===========================  ============  ============

``pclk`` may run at any period of 5 ns or longer, and may stop between
transfers except during a reset.

``clk`` enters at the middle of the north edge, and the top's tree distributes
it from the centre of the outline, so that the input registers in the west
band and the output registers in the east band are clocked near the mean
arrival. The tiles' trees hang below the top's tree, and each SRAM is clocked
by a buffer of its own beside the nearest register leaf. The block's
constraints give both clocks the same uncertainty:

.. include:: integration_tables.rst
   :start-after: .. begin clocks.
   :end-before: .. end clocks.

Insertion delay
~~~~~~~~~~~~~~~

The table gives, at each corner, the shortest and longest clock tree path of
the Liberty views and the mean arrival at the level's own registers, counted
from the clock pin.

.. include:: integration_tables.rst
   :start-after: .. begin insertion.
   :end-before: .. end insertion.

The port budgets below count from the mean arrival at the top's ``clk``
registers, with a ``BUFx2_ASAP7_75t_R`` driving the clock port. The
integrator's tree must therefore clock the equalizer's launching registers and
the demapper's capturing registers at the arrival of the top's ``clk`` pin plus
that mean, at SS and at FF alike, and the APB master at the ``pclk`` pin plus
its mean.

The tree paths of the Liberty views bound the insertion for a tree builder that
reads it from Liberty. Each is the clock arrival of one register from the
clock pin, the earliest or the latest. On the top's ``clk`` the shortest path
ends at a register of the top itself, and the longest at a register inside a
tile, so it holds both the top's tree to the tile's clock pin and the tile's
own tree. The paths are taken without the clock port's driving cell and
without derates. The mean in the last column is read under the constraints as
signed off, with the driving cell, and can lie above the longest path, as it
does for the tile and for ``pclk``. The mean is the figure to balance against.

APB clock crossing
~~~~~~~~~~~~~~~~~~

The APB bridge is the block's only clock crossing. The ``pclk`` side captures
each transfer into holding registers in its setup phase and, at the next edge,
toggles a request, which reaches the ``clk`` side through a two-stage
synchronizer. The ``clk`` side performs the access, holds the read data and
error, and toggles an acknowledge back through a second two-stage
synchronizer. The holding registers stay stable from one toggle to the next,
so they cross as qualified data. Two status flags, ``p_alive`` and ``c_open``,
cross through synchronizers of their own, so that each side learns of the
other side's reset. The duration of a transfer is given in the Chaozhou-CPR
interface (Transfers).

Inside the block, every path between the clocks is bounded by one core period
with clock latency ignored, and no hold is checked across them. The views
carry no path between the clocks, so the integrator's timing sees each port on
its own clock, and the two clocks need no phase relation.

Resets
~~~~~~

Both resets are active low. They are asserted asynchronously and released
through a two-stage synchronizer in their own domain, so they need no timing
against the clocks beyond the bound of one core period from the port to the
synchronizer that the block's constraints set. The views carry a setup arc and
no hold arc on each. Their minimum lengths and release points are given in the
Chaozhou-CPR interface (Reset lengths). Both clocks must run during either
reset, and both resets must be asserted together at power-up.

``rst_n`` of every instance must be asserted together with the equalizer's
stream, since blocks in flight when it falls are lost. Its fall forces
``out_*`` to 0 without waiting for a ``clk`` edge, and the bits need not fall
together, so the demapper's capture of ``out_*`` must be reset by the same
``rst_n`` assertion. The synchronizer can release two instances whose
``rst_n`` rises in the same cycle one cycle apart. An instance first accepts a
block at the fourth ``clk`` edge after ``rst_n`` rises, so the equalizer
should present its first valid block no earlier than the fifth edge, where
every instance accepts it.

Timing budgets at the ports
---------------------------

The block's functional and shift constraints give the outside of each port
the delays below, counted from the mean clock arrival at the top's registers
of the port's clock. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs
carry 4 fF.

=========================================  ========  ===================================  ===========
ports                                      clock     outside delay, max                   min
=========================================  ========  ===================================  ===========
``in_valid``, ``in_frame``, ``in_data``    ``clk``   360 ps                               0
``out_*``                                  ``clk``   360 ps                               0
``apb_*`` inputs and outputs               ``pclk``  2.2 ns                               0
``scan_in[0:6]``, ``scan_out[0:6]``        ``clk``   half the period, 444 ps in func      0
                                                     and 5 ns in shift
``scan_in[7]``, ``scan_out[7]``            ``pclk``  half the period, 2.5 ns in func      0
                                                     and 5 ns in shift
``scan_en``                                ``clk``   444 ps, against ``clk`` and          0
                                                     ``pclk`` in func, ``clk`` in shift
``rst_n``                                  ``clk``   0, with at most 888 ps from the      no removal
                                                     port to the synchronizer             check
``presetn``                                ``pclk``  0, with at most 888 ps from the      no removal
                                                     port to the synchronizer             check
=========================================  ========  ===================================  ===========

The equalizer must therefore present each block at the west pins no later
than 360 ps after the mean clock arrival, and the demapper must capture the
east pins with no more than 360 ps of its own, wire and setup included. The
minimum of 0 means that an input may change at the mean arrival and not
before it.

The SDC of the views is the flow's constraint file of the final layout, in
the flow mode, which times the functional clocks with ``scan_en`` left free
and a budget of 0 on it so that repair also saw the shift paths. Its reference
pins are the registers nearest the mean arrival in that run:

.. include:: integration_tables.rst
   :start-after: .. begin budgets-cpr_top.
   :end-before: .. end budgets-cpr_top.

.. include:: integration_tables.rst
   :start-after: .. begin exceptions.
   :end-before: .. end exceptions.

.. include:: integration_tables.rst
   :start-after: .. begin environment.
   :end-before: .. end environment.

The tile's ports are timed against the top's channel registers with half the
period on the outside. They are internal to the top and given in the
Chaozhou-CPR integration tables for completeness.

Latency and frame alignment
---------------------------

Every block that the input register accepts leaves the output register
exactly 28 cycles later, whatever the pattern of gaps, frame markers, loads
and swaps, and the marker travels with its block from ``in_frame`` to
``out_frame``. Instances whose inputs are aligned therefore deliver aligned
outputs, in both polarizations and across all 32 instances, and any skew
between their inputs reaches the demapper unchanged. Each instance estimates
its own phase, and ``out_phase`` starts from 0 after each core reset.

A profile change is aligned across instances only through the frame markers. A
swap lands on the first marked block that the input register captures two or
more cycles after the swap starts (Chaozhou-CPR specification, Bank swaps).
For all instances to change profile on the same frame, software writes
``CTRL.SWAP`` to every instance after one marker has passed and before the
next one reaches any feeder, so the frames must last longer than the ``CTRL``
writes to every instance. No register shows a marker, and software takes the
marker times from the system's framer. A swap is armed only once every load
requested before it is complete (at most 40 cycles each).
``STATUS.SWAP_ARMED`` shows whether an instance is armed. ``STATUS.BANK``
counts completed swaps modulo 2, so once the swaps are complete it must again
be equal in every instance. An instance that was armed late lands one frame
later, and for that frame the instances use different profiles.

Registers
---------

The registers lie in the ``clk`` domain behind the APB3 slave. Fields, reset
values, refused accesses and the cases where requests meet are given in the
Chaozhou-CPR interface (Registers, Where requests meet).

=========  ===========  ======  ===================================================
address    name         access  purpose
=========  ===========  ======  ===================================================
0x000      ``CTRL``     W       load and swap requests
0x004      ``STATUS``   R       request state and active bank
0x008      ``PROFILE``  RW      profile of the next load
0x00C      ``NOISE``    RW      weight scale of the next load
0x400      ``WINDOW``   RW      256 words of the profile store
=========  ===========  ======  ===================================================

The profile store is not reset, so software must write a profile before it
loads it.

Scan
----

Chains
~~~~~~

The block has full scan with the kit's SDFH flip-flops, and one chain family
for each clock. Chains 0 to 3 pass through every tile, along the south row from
west to east and back along the north row. Chains 4 to 6 hold the top's own
``clk`` registers and chain 7 its ``pclk`` registers. The reset synchronizer
stages, the bridge's status flags and its send flag reset asynchronously and
are not scanned.

.. include:: integration_tables.rst
   :start-after: .. begin scan-cpr_top.
   :end-before: .. end scan-cpr_top.

Each SDFH flip-flop passes its inverted output to the next scan input, so a
chain marked inverting returns the complement of what entered it. The full
order of each chain, from the flip-flop next to ``scan_in`` to the one next to
``scan_out``, is in ``cpr_top_scan.txt`` of the views, which
``scripts/scan_chains.py`` traces from the final netlists.

Shift mode
~~~~~~~~~~

In shift, ``scan_en`` is held at 1 and both clocks run at 10 ns. ``scan_en``
selects the scan input of every scan flip-flop and is also the test enable of
every clock gate, so all gates are open. The scan shift simulation of the
final netlists drives both clocks in phase and holds ``rst_n`` and
``presetn`` low for four cycles and high during the shift. The shift
constraints give the tester half the shift period on each side of a chain and
time ``scan_en`` against ``clk`` alone. In functional operation ``scan_en``
must be held at 0.

What the views leave out
------------------------

============  ==============================================================================
view          not modelled
============  ==============================================================================
Liberty       The inputs' driving cell, since ``write_timing_model`` would count the clock
              port's driver into every arc. The integrator's own driver is timed against
              the pin capacitance.
Liberty       At the top, ``scan_en`` and the shift mode, since the top's views are written
              in the func mode with ``scan_en`` at 0. Shift timing needs the netlist, the
              parasitics and the shift constraints.
Liberty       Removal and hold on ``rst_n`` and ``presetn``, which the block's constraints do
              not check.
Liberty       SRAM timing of its own at SS and FF. Both SRAM types have a typical view only,
              which stands in at every corner, in sign-off as in the views, with the SRAMs'
              own delays derated by 10% (0.90 early, 1.10 late).
Liberty       Power. The views hold no power data.
Liberty       Insertion to the tiles' registers. The top's shortest tree path ends at a tile's
              clock pin.
LEF           Routing over the block and the M8 grid. Every metal layer is obstructed over the
              whole outline, and only the M9 straps are supply pins.
SDC           The func and shift modes. The view holds the flow mode of the final layout, with
              ``scan_en`` free and its reference pins fixed by that run.
SPEF          The tiles' own nets, which are in the tile's parasitics and belong to each tile
              instance.
GDS           The SRAMs' layout. The kit's SRAMs are abstracts, and the GDS holds empty cells
              in their place.
Netlist       The SRAMs' function, which is in the behavioural models of the repository.
============  ==============================================================================

The following is read from the views themselves:

.. include:: integration_tables.rst
   :start-after: .. begin arcs.
   :end-before: .. end arcs.

.. include:: integration_tables.rst
   :start-after: .. begin gds.
   :end-before: .. end gds.

The sign-off figures of the runs that the views come from are:

.. include:: integration_tables.rst
   :start-after: .. begin signoff.
   :end-before: .. end signoff.
