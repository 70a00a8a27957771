Design review
=============

The plan was reviewed against the requirements before design work started,
and again later in a second reading of the plan. Each finding below comes
with a concrete failing case worked through the plan, and every finding has
been taken into the specification. The last column names the bench run,
sign-off check or flow run that covers it. The bench runs are those of
``tb/cpr_tb.sv`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A load queued behind a swap started when the swap's marker reached the
       feeder, about 7 cycles before the tiles change banks and 27 before the
       slicer changes thresholds, so its writes went into the banks that the
       marked block was about to activate. A swap requested during a load was
       refused and never landed.
     - high
     - A swap is in progress until its marked block has left the output
       register. Requests are carried out in order, so a load waits for every
       earlier swap and a swap requested during a load is held and armed when
       the load is complete.
     - run ``bankswap``
   * - DR2
     - Phase arithmetic was fixed to P = 4. At P = 3, ``u`` = 24 and ``idx`` =
       0 unwrapped to 32 instead of 24. At P = 5 the output would need 186
       bits.
     - medium
     - Widths and tables derive from P and the unwrap works modulo 8P and 32P.
       P = 5 is not supported.
     - model self-test at P = 3 and P = 4, run ``ramp``, ``make regress-p3``
       (the RTL built at P = 3 against the model)
   * - DR3
     - With both toggles at 1, ``presetn`` alone cleared the request toggle,
       and the ``clk`` side could decode the change as a new request and
       repeat a write. The mirror case gave a false acknowledge.
     - medium
     - Superseded by finding R3 below: the toggles are never reset, and each
       side learns of the other's reset through a synchronized status flag.
     - runs ``reset_apb``, ``reset_core``, ``reset_both``
   * - DR4
     - With ``scan_en`` held at 1, OpenSTA passes no edge through a clock gate,
       so the gated ring-weight flip-flops had no clock in the flow's shift
       timing and got no hold repair.
     - medium
     - The flow repairs against one SDC that leaves ``scan_en`` free. Only the
       sign-off modes set it by case analysis (see R1 for the shift mode).
     - ``signoff`` timing in ``shift`` at the fast corner, scan shift
       simulation
   * - DR5
     - The top grid could not reach its loads, since M8 runs parallel to the
       SRAMs' M4 straps, the top's rails and the tiles' M6 pins, and an M9
       pitch over 8.4 um can miss a 64x64 SRAM.
     - medium
     - M9 joins the tiles' M6 pins by stacked vias. The bands, strips and
       channels get their own rails and M5 and M6 straps, with M7 where needed.
       Each SRAM gets an M5 macro grid with at least two crossings.
     - ``signoff`` macros, grid and ir at the top
   * - DR6
     - A synchronous ``rst_n`` and the static ``tile_index`` fanning out to
       hundreds of flip-flops made each of them a port register, held to 5%
       of the period of the mean clock arrival.
     - medium
     - Every tile input is registered once at the pin edge and every output
       comes from a register.
     - ``signoff`` clocks check on ``cpr_tile``
   * - DR7
     - The sign-off cell limits (52,000 and 38,000) are twice the planned
       sizes, so the size check allows three times the estimate.
     - low
     - Not changed. The sizes are estimates and the limit is a ceiling. The
       placed cell count of each level is compared with 26,000 and 19,000 in
       every run record.
     - own cell count in each run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The shift mode held ``scan_en`` at 1, which stops every clock gate in
       OpenSTA, so the 320 gated flip-flops of each tile had no clock in the
       shift sign-off and a hold miss between a free and a gated flip-flop
       would have signed off clean.
     - high
     - In ``shift`` the case value is set on the scan flip-flops' scan-enable
       pins, and the clock gates' test enables are left free so that their
       clocks pass. A project check fails when any scan flip-flop has no clock
       in ``shift``.
     - ``signoff`` timing in ``shift``; ``scripts/check_placed.tcl`` in
       ``shift`` (no unclocked register), with its planted fault
       ``shift_port_case``
   * - R2
     - Swap, load, swap within one frame either deadlocked (the load waited
       for the second swap, which waited for the load) or merged the swaps so
       that the loaded weights were never activated.
     - high
     - Requests are kept in order. One is in progress and at most one load and
       one swap wait behind it. A further request of a waiting kind is refused
       with ``apb_pslverr``.
     - run ``bankswap``
   * - R3
     - After an odd number of transfers, ``presetn`` alone cleared the
       ``clk``-side synchronizer stages asynchronously at an arbitrary time,
       so a ``clk`` edge between the clearing of two stages decoded a new
       request and repeated the held write. ``rst_n`` alone gave a false
       acknowledge the same way. Zero-delay simulation shows neither.
     - high
     - The request and acknowledge toggles are never reset, so a reset cannot
       make a toggle. Each side sends a synchronized status flag (``p_alive``,
       ``c_open``), blocks decoding while the other side is down and keeps its
       copy of the toggle equal to the synchronized one. The ``pclk`` side
       waits two cycles after ``c_open`` rises before it decodes.
     - runs ``reset_apb``, ``reset_core``, ``reset_both``; ``signoff``
       crossings
   * - R4
     - No amplitude scale was given. At 16 LSB per unit a corner point
       (112, 112) with a 45-degree error clipped to (127, 0) and was decided
       one level low after de-rotation.
     - medium
     - The scale is 12 LSB per unit, with levels at 12, 36, 60 and 84, so the
       rotated corner (119) fits in 8 bits.
     - run ``extremes``
   * - R5
     - The ring weights and thresholds had no value after a core reset, since
       the weight entries sit behind clock gates. Wrong phases before the
       first load moved the unwrap across quadrants for good.
     - medium
     - A core reset opens every entry's gate and clears both banks, and sets
       both threshold sets to the nominal values. The reset's minimum length
       covers these cycles.
     - run ``reset_core``

Findings while writing the specification
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the rotated search symbol rounded to whole 6-bit LSBs, the squared
       distance never exceeds 3362, so the 12-bit saturation that the
       arithmetic rules ask for could never act.
     - low
     - The rotation keeps two fraction bits (``rnd_3``), which puts the search
       on the scale of the 8-bit symbols and lets far points saturate.
     - run ``extremes``
   * - S2
     - Coefficients of radius 32 clamped to 31 give a gain of 31/32 near phase
       0 and about 1 elsewhere, which tilts the metric between phases.
     - low
     - Both tables use one radius (31 in the search, 63 at the output), so
       the gain is the same at every phase.
     - model self-test of the tables

Findings after release 1.1
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The ``pclk`` side loaded the holding registers and changed the request
       toggle on one enable, which ``presetn`` and the APB inputs of a master
       in the same reset can drop close to a ``pclk`` edge. With the toggle
       seeing the enable before the edge and the holding registers after it,
       the core performed the last transfer again (a second ``CTRL.SWAP``) or
       one whose address and data came from two transfers.
     - high
     - A transfer is taken in its setup phase, where the holding registers
       load, and the toggle changes at the next edge from a flag that
       ``presetn`` clears at once.
     - ``make apb-reset``, planted fault ``take_in_access``
   * - A2
     - The ``clk`` side decoded requests from ``c_open``, which ``rst_n``
       clears asynchronously, so a core reset close to a ``clk`` edge could
       leave the access register, and through it the profile SRAM's enables,
       marginal while the SRAM contents must survive the reset.
     - medium
     - Requests are decoded from a register with the same next state as
       ``c_open`` and a synchronous reset. ``c_open`` keeps its asynchronous
       clear for the ``pclk`` side.
     - ``make apb-reset``, planted fault ``decode_from_c_open``
   * - A3
     - The top's placed floorplan was held to its outline, channels, layers
       and cells only. A pin script that moved ``in_*`` off the west edge or a
       macro script that turned a delay SRAM passed every check in CI.
     - medium
     - The top's targets give the pin edge and layer of every port group, the
       orientation of each tile row and SRAM and its eight scan chains, and
       CI checks the placed top against them.
     - ``make top-check``, planted faults in ``make top-faults``
