Chaozhou-CPR release notes
==========================

This note lists the exit criteria of each release with the runs that stand
for them, the deliverables, the known weaknesses, and the checks that were
not run. Every figure names the run that made it; runs are described in
``runs/index.rst`` and the records it points to.

Release 1.2
-----------

Release 1.2 is declared at commit ``bdbd9c6``. A ``make signoff`` from a
clean checkout of that commit, into an empty ``build/`` with an empty
``HOME``, ended with exit status 0 after 240 minutes: the tile (run
``728921ea89ce``) and the top (run
``9bb64d1490eb-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``) rebuilt to
their recorded digests (``ff369574e7120683`` and ``3cf43ca39074683a``) and
gave SIGNOFF PASS under ``--release`` (28 and 30 checks), and every other
step passed, the regenerated integration tables equal to those committed
(``runs/index.rst``, section "Clean-checkout rebuild of 1.2"). Later commits
change records, documents and tests. Commit ``160137e`` adds the regression
of the design built at P = 3 (``make regress-p3``, a step of
``make signoff``; ``make regress-p3-short`` and ``make regress-p3-fault`` in
CI), which ran in the working build and changes no RTL and no input of the
layouts (``runs/bench_regress.rst``, section "Regression at
PHASES_PER_TILE = 3").

Release 1.2 mends the APB bridge, which a reset asserted in mid-transfer can
upset in releases 1.0 and 1.1 (``doc/design_review.rst``, findings A1 and
A2). There, ``presetn`` asserted in a transfer's first access cycle could
make the core repeat the last write or mix two, and ``rst_n`` could load the
access register, which drives the profile SRAM's enables, from an
asynchronous clear. Since commit ``5698a04`` a transfer is taken in its
setup phase and the request toggle changes at the next edge from a flag
that ``presetn`` clears at once, and the core decodes requests from a
synchronously reset copy of ``c_open``. A transfer takes as many cycles as
before (``runs/bridge_reset.rst``). The top's placed floorplan is held to
its pin edges and layers, macro orientations and eight scan chains in CI
(finding A3).

The top was laid out again from synthesis with the flow of 1.1, and the
tile keeps run ``728921ea89ce``. The outline, the pins, the supply grid at
the boundary and the bump positions are those of 1.0 and 1.1.

===================================  ================  ================
figure                               1.1               1.2
===================================  ================  ================
setup, SS, func / shift              +19.5 / +359.1    +13.2 / +353.1
hold, FF, func / shift               +9.6 / +9.6       +9.1 / +9.1
clock-pin slew, TT (bar 60 ps)       43.1 ps           44.3 ps
skew, SS / FF (bar 44 ps)            26.7 / 23.2 ps    24.3 / 28.9 ps
mean insertion, SS / FF (bar 296)    279.0 / 200.2 ps  279.0 / 200.9 ps
static drop, worst rail              1.79%             1.78%
placed cells                         25,316            25,352
hold buffers                         1,756             1,851
wire length                          188,866 um        188,140 um
power, sign-off's estimate, TT       107.87 mW         108.16 mW
===================================  ================  ================

Flat timing of both netlists passed at SS and FF in both modes (setup +7 ps
at SS, hold +9 ps at FF) and the scan shift simulation shifted all 8
chains, in the working build and in the clean checkout of ``bdbd9c6``. The
views read back with a largest remainder of 6.1 ps (``runs/index.rst``,
section "Bridge repair"). From gate-level activity
(``make power-gate``) the block draws 114.15 mW at TT (3.65 W for 32
instances) against 113.8 mW in 1.1, and 99.72 mW at SS. The read-back and
the gate-level power ran on the working build of the same layouts, since
neither is a step of ``make signoff``.

What stays open in 1.2:

* Setup at SS fell from +19.5 to +13.2 ps, on the path from
  ``u_control_slice.g_stage[2].valid`` to ``u_map_slicer.hard[46]``, which
  the bridge's change does not touch. The cause was not traced.
* ``make apb-reset`` stands in for gate delays in zero-delay simulation and
  cannot show metastability; its ``rst_n`` part checks the cause (the
  access register's input changes only at ``clk`` edges), not a corrupted
  SRAM word.
* The top's target check does not check the clock domain of each chain, or
  the order in which chains 0 to 3 pass the tiles. The chain files of
  ``make integration-tables`` refuse a chain that mixes ``clk`` and
  ``pclk`` flip-flops.
* The items open in 1.1 stand: the mean insertion and wire length of the
  flat top, the tile's cuts, and the east band's leaves.
* The CI and ``make signoff`` of commit ``bdbd9c6`` run the RTL at P = 4
  only. The regression at P = 3 of commit ``160137e`` rejects every entry
  of both coefficient tables' P = 3 branches moved by one; the directed
  cases, sign-off's bench and mutants and the layouts are at P = 4.

Release 1.1
-----------

Release 1.1 is declared at commit ``16cc448``. A ``make signoff`` from a
clean checkout of that commit, into an empty ``build/`` with an empty
``HOME``, ended with exit status 0 after 171 minutes: the tile (run
``728921ea89ce``) and the top (run
``aa64209d0e29-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``) rebuilt to
their recorded digests and gave SIGNOFF PASS under ``--release``, and the
regenerated integration tables equal those committed (``runs/index.rst``,
section "Clean-checkout rebuild of 1.1"). Later commits add records and
analysis scripts, none of them a step of ``make signoff``.

Release 1.1 recovers the top's cells and power at the outline of 1.0. The
outline, the pins on every edge, the supply grid at the boundary and the
bump positions are those of 1.0, since both neighbours abut them, and the
integration tables show the same pin and grid tables. The tile keeps its 1.0
layout (run ``728921ea89ce``): every input of its build is unchanged, since
each of its measured cuts would take its final utilization out of 57 to 59%
at the fixed core.

What changed at the top, and why (``runs/top_recovery.rst``):

* Flat synthesis, so that the de-rotation's constant coefficient bits fold.
  The tie copies fell from 1,845 to 161 and the placed cells from 30,646 to
  25,316. The hooks that find instances by name take either separator.
* Scan links repaired for hold to 10 ps and every other path to 20 ps,
  after the tree and after global route, in the top's own hooks. The links
  needed no buffer at 10 ps where 942 were added at 20 ps on the same
  placement, with the same setup after the tree. The final top holds 1,756
  hold buffers against 2,816.
* The east band's clock leaves cut to 30 registers in the tree, from the
  routed resistance of 1.0's leaves, and the routed split keyed on the slew
  at TT in a session of its own. The worst clock pin reads 43.1 ps at TT
  against 59.3 ps.
* The top's views write the whole latency of the register that
  ``write_timing_model`` picks for each clock tree path, so the longest
  path on ``clk`` counts the tile's own tree (``runs/view_clock_paths.rst``).

===================================  ================  ================
figure                               1.0               1.1
===================================  ================  ================
setup, SS, func / shift              +19.0 / +311.1    +19.5 / +359.1
hold, FF, func / shift               +10.0 / +10.0     +9.6 / +9.6
clock-pin slew, TT (bar 60 ps)       59.3 ps           43.1 ps
skew, SS / FF (bar 44 ps)            28.7 / 25.3 ps    26.7 / 23.2 ps
mean insertion, SS / FF (bar 296)    272.3 / 196.0 ps  279.0 / 200.2 ps
static drop, worst rail              1.80%             1.79%
placed cells                         30,646            25,316
hold buffers                         2,816             1,756
clock cells                          298               320
power, sign-off's estimate, TT       108.78 mW         107.87 mW
===================================  ================  ================

Power is now reported from the toggles of a gate-level simulation of the
final netlists on the sustained workload (``make power-gate``,
``runs/power.rst``). The block of 1.0 draws 115.0 mW at TT (3.68 W for 32
instances) and that of 1.1 113.8 mW (3.64 W); 100.1 and 99.3 mW at SS. Over
the whole run the flow agrees with sign-off's figure within 1.5%. The earlier
figure of 321.0 mW propagated the registers' activity through the logic and
is an upper estimate only. Glitches, measured on one tile with the layout's
delays, would add about 22% to the tile.

The top of 1.0 is run
``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b`` and that
of 1.1 run ``aa64209d0e29-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``,
both read by ``signoff run``. Flat timing of both netlists passed on the
1.1 top at SS and FF in both modes (setup +7 ps at SS, hold +10 ps at FF),
and the scan shift simulation of its netlist shifted all 8 chains
(``SCAN PASS`` in 1,087 s).

Before that, a ``make signoff`` from a clean checkout of commit ``d4d8879`` into an
empty ``build/`` rebuilt the tile and the top's route to those of the
working build, then stopped at the first repair round, whose clock slew
session read flow variables that no rule built. Commit ``b400dd8`` adds that
prerequisite. Checked out in the same clone and run over its ``build/``, its
``make signoff`` ended with exit status 0: both layouts at their recorded
digests, SIGNOFF PASS with ``--release`` on the tile (28 checks) and the top
(30 checks), the integration tables equal to those committed, and the
regression, four-state check, scan shift of both netlists and flat timing
passed (``runs/index.rst``, section "Clean-checkout rebuild of 1.1").

What stays open in 1.1:

* The mean insertion rose by 6.7 ps with the cut leaves.
* The wire length rose by 7%, because global placement's routability mode
  inflated the flat netlist's cells by 41%. Without it, global route came
  out 6.7% shorter with a ``scan_en`` path 30.7 ps short of its crossing
  bound, which a later release must buffer (``runs/top_recovery.rst``).
* The tile leaf that read 65 ps once routed was first said to have read 23
  ps at global route. The flow's global-route estimate reads 71.8 ps there,
  and 22.6 ps is the placement estimate on which the tree is built
  (``runs/cpr_clock_slvt.rst``).
* The tile's measured cuts wait for a derivative with a new outline.
* On the same placement, the east band's leaves left whole gave the same
  setup (+19.3 against +19.5 ps), 8.0 ps less skew at SS and 169 fewer hold
  buffers, and 44.9 ps at TT on the worst east band leaf against 35.7 ps.
  The cut is kept as planned (``runs/top_recovery.rst``).

Checks not run for 1.1:

* Sign-off of the top with whole east band leaves; its figures are the
  flow's and the project's own checks.
* The view read-back's shift mode, hold at SS, setup at FF and typical
  views, as in 1.0.
* DRC on every window; sign-off judges its sample, as in 1.0.
* Glitch power on the top's own logic; it was measured on one tile.

Release 1.0
-----------

State
~~~~~

Release 1.0 is declared at commit ``8123937``. A ``make signoff`` from a
clean checkout of that commit, into an empty ``build/`` with an empty
``HOME``, ended with exit status 0 after 171 minutes: both layouts rebuilt to
their recorded digests with SIGNOFF PASS under ``--release`` and the same
figures, and the regenerated integration tables equal those committed
(``runs/index.rst``, section "Clean-checkout rebuild"). Later commits add
records and the read-back's correction for the clock ports, which is not a
step of ``make signoff``, and change no input of the layouts or of a
``make signoff`` step.

Both levels give SIGNOFF PASS with ``signoff run --release``: the tile in
run ``728921ea89ce`` (28 checks) and the top in run
``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b`` (30
checks), in the working build and in the clean checkout of ``8123937``. The
pending list is empty. The top's mean clock insertion is 272.3 ps at SS
against the bar of 296 ps since the clock trees were built from SLVT cells
and the top's bands were driven from the trunk's centre
(``runs/cpr_clock_slvt.rst``).

Exit criteria
~~~~~~~~~~~~~

The criteria in full: both levels signed off in both modes by
``signoff run --release`` with the pending list empty; the shadow bank
rewritten at full rate while all eight ports read, the swap landing on the
marker, bit-exact; eight symbols per cycle and exactly 28 cycles over at
least 1,000,000 symbols; the views written and read back; the integration
notes and the power report; and ``make signoff`` from a clean checkout of the
release commit matching the README.

========================================  ======================================================  ==============================
criterion                                 state                                                   run
========================================  ======================================================  ==============================
both levels signed off, ``--release``     SIGNOFF PASS with ``--release`` on both levels;         tile ``728921ea89ce``, top
                                          pending list empty                                      ``b714098595a6-54f336df7485-``
                                                                                                  ``eco-56c9f55b5ceb-trim-``
                                                                                                  ``e4f271c4171b``
shadow bank at full rate, swap on marker  the bench's ``bankswap`` run passes in sign-off; the    ``runs/bench_regress.rst``
                                          full-rate writes, the read ports and the swap edge
                                          are asserted in every tile by ``make bench-tiles``
8 symbols a cycle, 28 cycles, 1M symbols  ``make regress``: 262,144 blocks (2,097,152 symbols)    ``runs/bench_regress.rst``
                                          over eight seeds, bit-exact, 8.0 symbols per cycle,
                                          28 and 28 cycles
views written and read back               ``VIEW READBACK PASS`` on both levels, largest          ``runs/view_readback.rst``
                                          remainder 6.2 ps against 10 ps; the top's views
                                          without the clock port's driving cell since
                                          commit ``8123937``
integration notes and power               ``doc/integration.rst`` with its tables generated       ``runs/power.rst``
                                          from the final runs; ``runs/power.rst`` on the final
                                          layouts
``make signoff`` from a clean checkout    commit ``8123937``: exit status 0 in 171 minutes,       ``runs/index.rst``
                                          both layouts at their recorded digests
========================================  ======================================================  ==============================

Flat timing of both netlists passed on the final top at SS and FF in both
modes (setup +7 ps at SS, hold +10 ps at FF), and the scan shift simulation
of its final netlist passed on all 8 chains.

Deliverables
~~~~~~~~~~~~

For each level, ``make tile-views`` and ``make top-views`` write to
``build/flow/cpr_tile/views`` and ``build/flow/cpr_top/views``:

* GDS with the tile's layout merged into the top's;
* LEF abstract with pins, obstructions and supply pins;
* Liberty timing models at SS, TT and FF, each written in a session with
  one corner loaded;
* the final netlist with scan, and its SPEF;
* the SDC of the final layout, and the constraints by mode in
  ``constraints/`` (``cpr_top_func.sdc``, ``cpr_top_shift.sdc`` and the
  tile's pair);
* the scan chain description: chains, lengths, order, clock, scan-in and
  scan-out ports.

The documents are the Chaozhou-CPR specification, the interface (ports and
register map), the integration manual with its generated tables, and the
design review with the tests that cover each finding.

What the views do not model:

* The Liberty views carry no input driving cell; the integrator's driver
  and wire load set the input transition.
* The SRAMs have a typical view only, which stands in for SS and FF with a
  10% cell-delay derate in the constraints.
* The Liberty views carry timing only; power is reported from the layouts
  (``runs/power.rst``).

Known weaknesses
~~~~~~~~~~~~~~~~

* The top's views written before commit ``8123937`` counted the clock
  port's driving cell into every arc (15.5 ps on the longest ``clk`` tree
  path at SS), and the read-back of that time did not see it. Views and
  read-back are corrected, and the old views are a planted fault.
* The top's Liberty view gives a shortest clock tree path on ``clk`` above
  its longest (241.0 and 166.6 ps at SS); the cause was not traced.

* The top's worst clock pin reads 59.3 ps of slew at TT against 60.
* The tile's setup margin is +7.4 ps at SS with the SLVT tree and its
  smaller leaves, and its static drop 0.90% against its share of 1.0%.
* A routed leaf of 40 registers in the tile read 65 ps of clock slew at TT
  where global route had read 23 ps, and the tile's leaves were made
  smaller. The leaves are routed on M2 and M3, against the M5 resistance of
  the flow's clock wire estimate, and that leaf's far register lay 2,067 ohm
  from its driver; why global route read so little was not traced
  (``runs/cpr_clock_slvt.rst``).
* Two mutants change nothing at the ports of either level and stay listed:
  the south delay SRAM's write enable stuck at 1 and the lost history reset
  of one window in the tile (``runs/bench_regress.rst``).
* The assertions on the tiles' ports run only in ``make bench-tiles`` and
  ``make regress``, since sign-off's bench may not look inside the design.
* The repair rounds on the routed top read their own new buffers without
  wires until the next round's extraction; the second round can only resize.
* The east band's long clock leaves are split on the routed top, not by
  smaller leaves in the tree.
* Three measured cell cuts were not applied (``runs/cells_by_class.rst``,
  measured on the earlier LVT layouts).
* OpenSTA's workload power overstates the logic by a factor of about six
  against sign-off's simulated toggles (``runs/power.rst``).
* The SRAMs are the kit's typical-only models; their SS and FF timing is the
  typical view with a 10% derate.

Checks not run
~~~~~~~~~~~~~~

* DRC is judged on sign-off's sample of the windows, not the whole layout.
* LVS traces the GDS's metal and vias to the cells' pins; the kit has no
  device-level LVS deck, and the SRAMs are black boxes taken as their LEF
  pins.
* The kit has no antenna rules, so no antenna check ran.
* The view read-back covers the functional mode, setup at SS and hold at FF;
  the shift mode, hold at SS, setup at FF and the typical views were not read
  back.
* Power has no glitch, supply-drop or temperature modelling, and the SRAMs'
  power at SS is their typical view's.
