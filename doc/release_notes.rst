Chaozhou-CPR release notes
==========================

Release 1.0 is not declared. This note lists the exit criteria of 1.0 with
the runs that stand for them, the deliverables as they are written today,
the known weaknesses, and the checks that were not run. Every figure names
the run that made it; runs are described in ``runs/index.rst`` and the
records it points to.

State
-----

Both levels give SIGNOFF PASS: the tile in run ``6b0aacb94d69`` and the top
in run ``5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91``
(commit ``545d388``). The one open item is the top's mean clock insertion,
341.3 ps at SS against the project's own bar of 296 ps, which stays in
``signoff/pending`` after four attempts. With an item open, 1.0 is not
declared; the state of ``signoff run --release`` on each level is in the
table below.

Exit criteria
-------------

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
both levels signed off, ``--release``     tile: SIGNOFF PASS with ``--release``; top: SIGNOFF     tile ``6b0aacb94d69``, top
                                          PASS, also with ``--release``                                          ``5f0f7004144c-dacb5aa5990c-``
                                                                                                  ``eco-0862a553647a-trim-``
                                                                                                  ``ca583674ac91``
shadow bank at full rate, swap on marker  the bench's ``bankswap`` run passes in sign-off; the    ``runs/bench_regress.rst``
                                          full-rate writes, the read ports and the swap edge
                                          are asserted in every tile by ``make bench-tiles``
8 symbols a cycle, 28 cycles, 1M symbols  ``make regress``: 262,144 blocks (2,097,152 symbols)    ``runs/bench_regress.rst``
                                          over eight seeds, bit-exact, 8.0 symbols per cycle,
                                          28 and 28 cycles
views written and read back               ``VIEW READBACK PASS`` on both levels, largest          ``runs/view_readback.rst``
                                          remainder 6.2 ps against 10 ps
integration notes and power               ``doc/integration.rst`` with generated tables;          ``runs/power.rst``
                                          ``runs/power.rst`` on the final layouts
``make signoff`` from a clean checkout    on ``545d388``: same layouts and figures, exit 2        ``runs/index.rst``
========================================  ======================================================  ==============================

Deliverables
------------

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
----------------

* The top's mean clock insertion misses its bar (341.3 ps against 296 ps at
  SS); the tiles' own tree of 145 ps and the trunk to their pins of about
  197 ps set the floor (``runs/cpr_top_clock_tree.rst``).
* Two mutants change nothing at the ports of either level and stay listed:
  the south delay SRAM's write enable stuck at 1 and the lost history reset
  of one window in the tile (``runs/bench_regress.rst``).
* The assertions on the tiles' ports run only in ``make bench-tiles`` and
  ``make regress``, since sign-off's bench may not look inside the design.
* The repair rounds on the routed top read their own new buffers without
  wires until the next round's extraction; the second round can only resize.
* The east band's long clock leaves are split on the routed top, not by
  smaller leaves in the tree.
* Three measured cell cuts were not applied (``runs/cells_by_class.rst``).
* OpenSTA's workload power overstates the logic by a factor of about six
  against sign-off's simulated toggles (``runs/power.rst``).
* The SRAMs are the kit's typical-only models; their SS and FF timing is the
  typical view with a 10% derate.

Checks not run
--------------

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
