Bench: tile resets, full-rate loads and the long regression
===========================================================

The mutant runs of the last full sign-off (commit ``3ca5832``) left three
survivors. At the top, the write enable of the south delay SRAM stuck at 1
(mutant 25). In the tile, the lost reset of ``res_valid`` (mutant 100) and the
lost reset of the history of one window sum, ``g_window[2]`` (mutant 105). The
specification now settles what an idle slot does to the delay buffer, what
the outputs of both levels show during and after a reset, and what a pulse on
``rst_n`` shorter than the 16-cycle minimum does (Specification, Delay buffer
and Resets).

Mutant 100 is visible only after a tile reset that overlaps a valid block at
the centre slot, and only while the selector is already out of reset. The
``reset_core`` run therefore ends with a one-cycle pulse on ``rst_n``, which
holds the tiles in reset for exactly their minimum of 3 cycles, with traffic
on both sides of it. The phase before the pulse (search index near 9) and the
phase after it (near 22) lie on different unwrap paths from 0. With the reset
lost, tile 0 marks a result from before the pulse as valid, the unwrap
register takes a step, and the first block after the pulse leaves with
``out_phase`` 17 where the model gives 113.

Mutants 25 and 105 change nothing at the ports of either level and stay
listed. The delay buffer reads an entry only in the slot that wrote it, 20
cycles later, and only for a valid block, so an entry written on an idle slot
is never read. A lost history reset in one window leaves stale block metrics
in that window only. They are shifted out within four edges of the reset's
end, before any block captured after the reset reaches the block sum, and
while they stay, every other window sum is 0, so the minimum picks a lower
phase at 0 unless the stale window is phase 0. A copy of the RTL with that
window's reset removed passed every run with all tile ports watched, and a
copy with window 0's reset removed failed (``res_phase`` 1 while the window
should be empty).

=======  ==========================================  ================  ================
level    draw                                        before            after
=======  ==========================================  ================  ================
top      all (30)                                    29, 96.7%         29, 96.7%
top      control (20)                                20, 100%          20, 100%
tile     all (30)                                    30, 100%          30, 100%
tile     control (20)                                18, 90%           19, 95%
=======  ==========================================  ================  ================

Before is from the sign-off runs of ``make signoff`` on ``3ca5832``. After is
from ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants
-j 4`` on each level with the bench, cases and generator of this record. Both
gave SIGNOFF PARTIAL with every check run passing:

::

    PASS  mutants      2 of 2 items passed, 392 s
            note: survivor 25 (all): rtl/cpr_delay_ram.v:11: u_control_write.g_stage[1].valid stuck at 1 at pin wen_in of u_delay_buffer.u_ram_south.u_macro
    PASS  mutants      2 of 2 items passed, 116 s
            note: survivor 105 (control): rtl/cpr_window.v:17: g_window[0].u_window.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of g_window[2].u_window.history

Tile ports
----------

Sign-off keeps a bench out of the design. Its design check failed on both
levels (``bench/inside``) for references to tile ports and for a ``bind``
into ``cpr_tile``, and the top's mutant build could not resolve references
into its tiles. The assertions on tile ports therefore sit in
``tb/cpr_tile_watch.sv``, which ``scripts/regress.sh`` binds into every tile,
both for the long regression and for the sign-off bench's own nine runs
(``--directed``). The watcher asserts, for each of the eight tiles:

* ``res_valid`` at 0 from the second edge of a reset, ``res_metric`` and
  ``res_phase`` at 0 from the third, and all three at 0 after a reset of at
  least 3 cycles until the first block captured since then is due;
* every load as 16 writes on consecutive cycles, each entry once, a load
  being cut short only by a reset;
* for each write, a valid block at the ring-weight read on the edge that
  stores it, and at least as many such loads as the case plans (3 in
  ``bankswap``, one per load in flight in the regression);
* ``srch_swap`` on exactly the marked block, at its fourth edge after capture.

The generator checks under all three crossing timings of the model that each
planned load starts well inside unbroken traffic (16 cycles before to 56
after). A swap that a reset-interrupted transfer may or may not have armed
is marked as allowed rather than planned.

Planted faults
--------------

================================================  =======================  ===================================================
fault (copy outside the tree)                     build                    first failure
================================================  =======================  ===================================================
``res_valid`` reset lost                          sign-off bench           ``reset_core``: output mismatch, phase 17 for 113
``res_valid`` reset lost                          watched                  res_valid at 1 on the edge 2 of its reset
history reset lost in all four windows            watched                  res_metric 220 before its first block since reset
history reset lost in window 0                    watched                  res_metric 0 res_phase 1 before its first block
history reset lost in window 2                    watched                  none (passes, see above)
writes 8 to 15 one cycle late                     watched                  idle cycle after 8 writes of a load
``srch_swap`` one block late                      watched                  no srch_swap on the marked block of a swap
``bankswap`` with one idle slot in a load         watched                  2 loads at full rate under traffic, 3 planned
unwrap step of +16 taken as no wrap               regression               output mismatch, phase 93 for 61
================================================  =======================  ===================================================

Long regression
---------------

Each seed is one stream of 32,768 blocks of shaped 64-QAM with a walking phase
and channel noise drawn from the seed, a frame marker every 128 blocks, four
profiles in the store and a load with a swap requested on a marker every 4,096
blocks while the stream runs on, so that each load writes the shadow banks
under full traffic and its swap lands on the next marker. Every output block
is compared bit for bit with the model.

The long form (``make regress``) ran as

::

    scripts/regress.sh --blocks 32768 --seeds "1 2 3 4 5 6 7 8" --jobs 4

on commit ``9026cf6`` with the changes of this record. It checked 262,144
blocks (2,097,152 symbols) over seeds 1 to 8 in 41 s of wall time, of which
most is the model. Each seed took 8 loads, 7 of them under traffic, and
landed 8 swaps on their markers:

::

    FIGURE symbols_per_cycle 8.000
    FIGURE latency_min_cycles 28
    FIGURE latency_max_cycles 28
    REGRESS PASS: 262144 blocks (2097152 symbols) over seeds 1 2 3 4 5 6 7 8 in 41 s

The short form (``make regress-short``, 2 seeds of 8,192 blocks) took 25 s
and passed with the same figures. The clean-checkout ``make signoff`` of
commit ``38a1cfc``, whose clock gate wrapper instantiates the ICGx2 SLVT cell,
ran the long form again with the same seeds and lengths::

    REGRESS PASS: 262144 blocks (2097152 symbols) over seeds 1 2 3 4 5 6 7 8 in 53 s

The clean-checkout ``make signoff`` of the release commit ``8123937`` ran it
once more, with the same seeds, lengths and figures, each seed with 8 loads
(7 under traffic) and 8 swaps landed::

    REGRESS PASS: 262144 blocks (2097152 symbols) over seeds 1 2 3 4 5 6 7 8 in 33 s

The nine directed runs with every tile watched (``make bench-tiles``) took
17 s and passed.

Regression at PHASES_PER_TILE = 3
---------------------------------

The specification holds the design correct at P = 3 as well. Sign-off's
bench, coverage and mutants and the committed cases run the RTL as it
stands, at P = 4, so the regression at P = 3 is the only run of the P = 3
branches of the coefficient tables in ``cpr_search_coef.v`` and
``cpr_derot_coef.v``.

``scripts/regress.sh --phases 3`` copies the RTL into its output folder
with ``PHASES_PER_TILE`` set to 3 (the copy is refused unless exactly that
line changed), has the model write its cases at P = 3
(``model/gen_regress.py --phases 3``) and runs the same streams as the
regression at P = 4 with every tile watched, comparing every output block
bit for bit at the ports of ``cpr_top``. The streams' phase index reached
all 96 values of 32P and wrapped past 0 175 and 196 times in the two short
seeds. With the scripts of commit ``160137e``:

::

    make regress-p3          (8 seeds of 32,768 blocks, a step of make signoff)
    REGRESS PASS: 262144 blocks (2097152 symbols) over seeds 1 2 3 4 5 6 7 8 at PHASES_PER_TILE = 3 in 51 s

    make regress-p3-short    (2 seeds of 8,192 blocks, in CI)
    REGRESS PASS: 16384 blocks (131072 symbols) over seeds 1 2 at PHASES_PER_TILE = 3 in 31 s

Each seed gave 8.0 symbols per cycle and a latency of 28 cycles, and in the
long form took 8 loads, 7 of them under traffic, with 8 swaps landed.

``make regress-p3-fault`` (CI) plants two faults in copies of the RTL, and
the short regression at P = 3 must fail on each with an output mismatch:

=============================================  ==========================================
fault (copy outside the tree)                  first failure
=============================================  ==========================================
search table, entry 18: sine 29 to 30          output mismatch at cycle 2508 in regress_1
de-rotation table, entry 9: cosine 52 to 53    output mismatch at cycle 2582 in regress_1
=============================================  ==========================================

``scripts/regress_p3_faults.py --sweep --parallel 6`` planted, one copy each,
every entry of both P = 3 tables moved up by one and down by one in either
field, except the five moves that would leave 0 to 63: 95 copies of the
search table and 92 of the de-rotation table. The short regression at P = 3
rejected all 187 with an output mismatch, each in its first seed between
cycles 2,464 and 3,141, in 15 minutes of wall time with the scripts of
commit ``160137e``; its output is ``runs/regress_p3_sweep.txt``. The sweep is
no step of CI or of ``make signoff``.

Not checked
-----------

The directed cases, sign-off's bench, coverage and mutants, the four-state
and bridge checks and both layouts are at P = 4 only; at P = 3 the design
is compared with the model through the regression's streams alone. Faults
in the shared RTL that only P = 3 would show, other than those of the two
tables, were not swept.

The gate-level simulation of sign-off (``--only gatesim``) passed with the
new bench and cases on both netlists of tile run ``6b0aacb94d69``, and on
the top's synthesis ``synth-9335fedc1ac8`` and final run
``44affc83f289-dadec2a1473a-eco-3de172cad9b6``.
The tile-port assertions do not run in sign-off, so the full-rate loads and
the landing cycle are judged there only through the outputs. No run applies
a short pulse during a transfer, which the specification rules out.
