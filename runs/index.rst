Run table
=========

Every run that decided something is listed here, with its record. A run is
named by the level and the content key of its result folder under
``build/flow/LEVEL/results/asap7/LEVEL/`` (the key is a hash of every input
of the stage, so the same key rebuilds the same database). Slacks are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the clock uncertainty, with
ideal clocks before the clock tree. Cell counts exclude fill and tap cells,
and at the top also the tiles and SRAMs.

==========  =========================  =================  =========  ==========  ========  ========  =====  ========  ======================
level       key                        stage              WNS (ps)   TNS (ps)    hold      overflow  DRC    cells     record
==========  =========================  =================  =========  ==========  ========  ========  =====  ========  ======================
cpr_tile    synth only                 trial synthesis    n/a        n/a         n/a       n/a       n/a    13,018    `tile_trial.rst`_
cpr_tile    e1fc1ff9ec35               global placement   -70.5      -6,914      +27.7     n/a       n/a    18,737    `tile_place.rst`_
cpr_tile    e1fc1ff9ec35               placement, repair  +6.2       0           +27.9     n/a       n/a    18,765    `tile_place.rst`_
cpr_tile    e1fc1ff9ec35               clock tree         -6.3       -6.3        +41.3     n/a       n/a    20,197    `cpr_tile_route.rst`_
cpr_tile    e1fc1ff9ec35               global route       +7.3       0           +42.8     0         n/a    20,291    `cpr_tile_route.rst`_
cpr_tile    e1fc1ff9ec35               final, drop 1.10%  +26.0      0           +41.2     0         0      20,291    `cpr_tile_route.rst`_
cpr_tile    b329ca02599f               final, drop 0.72%  +26.9      0           +39.6     0         0      20,293    `cpr_tile_route.rst`_
cpr_top     9ef70fa9cde5               global placement   -151.5     -170,029    -6.7      1,172     n/a    27,159    `top_place.rst`_
cpr_top     9ef70fa9cde5               placement, repair  -20.2      -157        -7.6      n/a       n/a    27,172    `top_place.rst`_
cpr_top     152443f733ef               global placement   +15.4      0           +1.4      698       n/a    27,400    `top_place.rst`_
cpr_top     152443f733ef               placement, repair  +14.8      0           +1.3      0         n/a    27,421    `top_place.rst`_
cpr_top     80c579306422-5ff077f6e60f  clock tree         +0.3       0           +44.7     n/a       n/a    30,547    `cpr_top_route.rst`_
cpr_top     80c579306422-5ff077f6e60f  global route       +0.2       0           +44.6     0         n/a    30,841    `cpr_top_route.rst`_
cpr_top     80c579306422-5ff077f6e60f  final, drop 8.27%  +20.6      0           +40.9     0         n/a    30,841    `cpr_top_route.rst`_
cpr_top     44affc83f289               placement, repair  +28.8      0           -9.2      n/a       n/a    27,498    `cpr_top_grid.rst`_
cpr_top     44affc83f289-71eda75f26f1  clock tree         +1.1       0           +19.9     n/a       n/a    30,759    `cpr_top_grid.rst`_
cpr_top     44affc83f289-71eda75f26f1  global route       -3.8       -30         +9.7      0         n/a    31,405    `cpr_top_grid.rst`_
cpr_top     44affc83f289-71eda75f26f1  final, drop 1.84%  +20.7      0           -3.4      0         0      31,405    `cpr_top_grid.rst`_
cpr_top     44affc83f289-3f0cedcb47f5  clock tree         +1.1       0           +20.0     n/a       n/a    30,687    `cpr_top_grid.rst`_
cpr_top     44affc83f289-3f0cedcb47f5  global route       +0.0       0           +18.7     0         n/a    31,184    `cpr_top_grid.rst`_
cpr_top     44affc83f289-3f0cedcb47f5  final, drop 1.84%  +16.8      0           +3.8      0         0      31,184    `cpr_top_grid.rst`_
cpr_top     44affc83f289-3fa82d05f4eb  final, clocks      n/a        n/a         n/a       0         n/a    n/a       `cpr_top_clock.rst`_
cpr_top     44affc83f289-b8650e21aa63  clock tree         +1.1       0           +19.4     n/a       n/a    30,768    `cpr_top_clock.rst`_
cpr_top     44affc83f289-b8650e21aa63  global route       +0.0       0           +15.9     0         n/a    31,285    `cpr_top_clock.rst`_
cpr_top     44affc83f289-b8650e21aa63  final              +19.6      0           +0.8      0         n/a    31,285    `cpr_top_clock.rst`_
cpr_top     44affc83f289-dadec2a1473a  clock tree         +5.5       0           +20.0     n/a       n/a    30,783    `cpr_top_clock.rst`_
cpr_top     44affc83f289-dadec2a1473a  global route       -1.5       -3.1        +18.7     0         n/a    31,328    `cpr_top_clock.rst`_
cpr_top     44affc83f289-dadec2a1473a  final              +27.0      0           -1.3      0         n/a    31,328    `cpr_top_clock.rst`_
cpr_top     dadec2a1473a-eco-3de172ca  hold repair        +27.0      0           +7.1      0         0      31,329    `cpr_top_clock.rst`_
cpr_tile    6b0aacb94d69               placement, repair  +6.2       0           +14.6     n/a       n/a    18,791    `cpr_tile_outline.rst`_
cpr_tile    6b0aacb94d69               clock tree         +9.3       0           +20.0     n/a       n/a    20,218    `cpr_tile_outline.rst`_
cpr_tile    6b0aacb94d69               global route       +8.5       0           +20.0     0         n/a    20,337    `cpr_tile_outline.rst`_
cpr_tile    6b0aacb94d69               final, 58.1%       +23.6      0           +15.3     0         0      20,337    `cpr_tile_outline.rst`_
cpr_top     5f0f7004144c               placement, repair  +10.6      0           -12.4     n/a       n/a    27,456    `cpr_top_clock_tree.rst`_
cpr_top     5f0f7004144c-345adc4f6ba8  clock tree         +8.7       0           +19.8     n/a       n/a    30,453    `cpr_top_clock_tree.rst`_
cpr_top     5f0f7004144c-345adc4f6ba8  final, DRT 3       +25.8      0           +7.5      0         n/a    30,453    `cpr_top_clock_tree.rst`_
cpr_top     5f0f7004144c-e1d65f0b7f64  clock tree         +1.4       0           +19.4     n/a       n/a    30,440    `cpr_top_clock_tree.rst`_
cpr_top     5f0f7004144c-e1d65f0b7f64  global route       +0.2       0           +19.9     0         n/a    30,685    `cpr_top_clock_tree.rst`_
cpr_top     5f0f7004144c-e1d65f0b7f64  final              +25.7      0           -8.0      0         n/a    30,685    `cpr_top_clock_tree.rst`_
cpr_top     e1d65f0b7f64-eco-266b3a40  clock balance      n/a        n/a         +7.3      0         n/a    30,716    `cpr_top_clock_tree.rst`_
cpr_top     e1d65f0b7f64-eco-213bbf22  clock balance      n/a        n/a         -11.2     0         n/a    30,703    `cpr_top_clock_tree.rst`_
cpr_top     5f0f7004144c-dacb5aa5990c  clock tree         +1.4       0           +19.4     n/a       n/a    30,440    `cpr_top_clock_tree.rst`_
cpr_top     5f0f7004144c-dacb5aa5990c  global route       +0.2       0           +19.9     0         n/a    30,685    `cpr_top_clock_tree.rst`_
cpr_top     5f0f7004144c-dacb5aa5990c  final              +24.9      0           +3.0      0         n/a    30,685    `cpr_top_clock_tree.rst`_
cpr_top     31776815-trim-ff8774bf64   rounds, clocks     +13.8      0           +10.1     0         0      30,698    `cpr_top_clock_tree.rst`_
cpr_top     0862a553-trim-ca583674ac   rounds, final      +14.9      0           +11.1     0         0      30,773    `cpr_top_clock_tree.rst`_
cpr_tile    ad25302825ba               final, clocks      +26.5      0           +15.9     0         0      n/a       `cpr_clock_slvt.rst`_
cpr_tile    728921ea89ce               placement, repair  +6.8       0           +14.9     n/a       n/a    18,804    `cpr_clock_slvt.rst`_
cpr_tile    728921ea89ce               clock tree         +8.6       0           +20.0     n/a       n/a    20,143    `cpr_clock_slvt.rst`_
cpr_tile    728921ea89ce               global route       +3.7       0           +20.0     0         n/a    20,239    `cpr_clock_slvt.rst`_
cpr_tile    728921ea89ce               final, 58.0%       +7.4       0           +15.8     0         0      20,239    `cpr_clock_slvt.rst`_
cpr_top     b714098595a6               placement, repair  +22.5      0           -10.7     n/a       n/a    27,495    `cpr_clock_slvt.rst`_
cpr_top     b714098595a6-54f336df7485  clock tree         +6.1       0           +20.0     n/a       n/a    30,286    `cpr_clock_slvt.rst`_
cpr_top     b714098595a6-54f336df7485  global route       +1.2       0           +20.0     0         n/a    30,579    `cpr_clock_slvt.rst`_
cpr_top     b714098595a6-54f336df7485  final              +28.7      0           +8.6      0         n/a    30,579    `cpr_clock_slvt.rst`_
cpr_top     a8270a7a-trim-00ced369e1   rounds, clocks     +12.9      0           +12.7     0         0      30,644    `cpr_clock_slvt.rst`_
cpr_top     56c9f55b-trim-e4f271c417   rounds, final      +19.0      0           +10.0     0         0      30,646    `cpr_clock_slvt.rst`_
cpr_top     aa64209d0e29               placement, repair  +9.7       0           -7.6      0         n/a    23,159    `top_recovery.rst`_
cpr_top     aa64209d0e29-49819e9ab570  clock tree         -0.3       -0.9        +14.0     n/a       n/a    25,101    `top_recovery.rst`_
cpr_top     aa64209d0e29-49819e9ab570  global route       -0.4       -0.4        +10.5     0         n/a    25,283    `top_recovery.rst`_
cpr_top     aa64209d0e29-49819e9ab570  final              +11.2      0           +9.1      0         n/a    25,283    `top_recovery.rst`_
cpr_top     1981a1ed-trim-780351a1d4   rounds, final      +19.5      0           +9.6      0         0      25,316    `top_recovery.rst`_
cpr_top     9bb64d1490eb               placement, repair  +6.3       0           n/a       n/a       n/a    23,098    `bridge_reset.rst`_
cpr_top     9bb64d1490eb-49819e9ab570  clock tree         -0.5       -1.6        +13.6     n/a       n/a    25,202    `bridge_reset.rst`_
cpr_top     9bb64d1490eb-49819e9ab570  global route       -3.4       -26.1       +10.9     0         n/a    25,325    `bridge_reset.rst`_
cpr_top     9bb64d1490eb-49819e9ab570  final              +5.4       0           n/a       0         n/a    25,325    `bridge_reset.rst`_
cpr_top     9bb64d14-trim-780351a1d4   rounds, final      +13.2      0           +9.1      0         0      25,352    `bridge_reset.rst`_
==========  =========================  =================  =========  ==========  ========  ========  =====  ========  ======================

The top's overflow is the count of overflowing global-route cells in a trial
global route of that stage. The top's slacks are those of its ``func``
constraints, read with the tile's Liberty view. Hold before the clock tree is read with
ideal clocks and is repaired after it. From the clock tree on, the top's
stages run in a folder keyed by the placement's key and their own.
For the top runs from ``44affc83f289`` on, the final row gives sign-off's
setup at SS and hold at FF. The run ``44affc83f289-3fa82d05f4eb`` was judged
by sign-off's clocks check alone. The hold repair's key is short for
``44affc83f289-dadec2a1473a-eco-3de172cad9b6``, a repair of the routed run
``44affc83f289-dadec2a1473a``. ``runs/rtl_freeze.rst`` records the RTL freeze. The rows of the runs at
the new outline (tile ``6b0aacb94d69``, top ``5f0f7004144c`` on) give the
flow's own report of each stage, with the flow constraints at both corners,
and sign-off's figures on the final row. The top's clock balance rows give
the repair's worst hold before it (``266b3a40f379``, whose netlist sign-off
could not build) and sign-off's hold at FF (``213bbf22847a``, whose sign-off run was stopped
after its ``slack`` check). The two-round rows are repairs of the route
``5f0f7004144c-dacb5aa5990c``, named by both rounds' keys (in full
``5f0f7004144c-dacb5aa5990c-eco-317768157c51-trim-ff8774bf64a3``, whose
sign-off failed only the ``clocks`` check on leaf slew and the stale hold rows
of the pending list, and ``5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91``,
the final top of the LVT trees, SIGNOFF PASS); they give sign-off's setup at SS and hold at FF. The rows of
tile ``728921ea89ce`` and top ``b714098595a6`` on are the SLVT trees; the top's two-round rows are repairs of the
route ``b714098595a6-54f336df7485`` (in full ``...-eco-a8270a7abc26-trim-00ced369e18d``, built in the
clean checkout of ``38a1cfc``, whose sign-off failed clock slew on two registers, and
``...-eco-56c9f55b5ceb-trim-e4f271c4171b``, the final top), with sign-off's setup at SS and hold at FF. Their
cell counts are those of ``make top-cells``. The rows of top ``aa64209d0e29`` on are the top of release 1.1 (flat
synthesis, scan links held to 10 ps), with the flow's own report of each stage and sign-off's figures on the
final row of its rounds (in full ``aa64209d0e29-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``). The rows of
top ``9bb64d1490eb`` are the top with the mended APB bridge, built with the flow of 1.1, in the same form (in full
``9bb64d1490eb-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``). Their hold after the tree and after global
route is the hook's own figure after its repair.

.. _tile_trial.rst: tile_trial.rst
.. _cpr_tile_outline.rst: cpr_tile_outline.rst
.. _cpr_top_clock_tree.rst: cpr_top_clock_tree.rst
.. _cpr_clock_slvt.rst: cpr_clock_slvt.rst
.. _tile_place.rst: tile_place.rst
.. _cpr_tile_route.rst: cpr_tile_route.rst
.. _top_place.rst: top_place.rst
.. _cpr_top_route.rst: cpr_top_route.rst
.. _cpr_top_grid.rst: cpr_top_grid.rst
.. _cpr_top_clock.rst: cpr_top_clock.rst
.. _top_recovery.rst: top_recovery.rst
.. _bridge_reset.rst: bridge_reset.rst

Bridge repair
-------------

The RTL of commit ``5698a04`` mends the APB bridge (``bridge_reset.rst``).
On a new build machine, with ``build/`` empty, the tile was built from the
working tree (its inputs are those of 1.0) and the top from that of commit
``5698a04`` and the commits after it, which change checks, documents and
records only, not an input of either layout. The runs and their results:

* Tile: ``make tile-signoff tile-views tile-digest`` rebuilt run
  ``728921ea89ce`` to its recorded digest ``ff369574e7120683``, and
  ``signoff run --release`` gave SIGNOFF PASS with 28 checks (setup +7.4 ps
  at SS, hold +15.8 ps at FF, 8.50 mW).
* Top: ``make top-final-links`` built run
  ``9bb64d1490eb-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438`` from
  synthesis through both repair rounds in 105 minutes (13:40 to 15:25 UTC).
  Global route read setup -3.4 ps and hold +10.9 ps, within the floors for
  detailed routing. ``signoff run --record`` gave SIGNOFF PASS with 29 checks
  and wrote its figures to ``signoff.csv``, and ``make top-signoff``
  (``--release``) then gave SIGNOFF PASS with 30 checks: setup +13.2 ps at SS
  (``u_control_slice.g_stage[2].valid`` to ``u_map_slicer.hard[46]``), hold
  +9.1 ps at FF in both modes, shift setup +353.1 ps, clock-pin slew 44.3 ps
  at TT, port skew 10.8 ps at SS, drop 1.22% on VDD and 1.78% on VSS,
  108.16 mW, DRC 0 judged markers, LVS clean, mutants 29 of 30 and 20 of 20.
* ``top-final-check`` held every target (25,352 cells, mean insertion 279.0
  ps at SS and 200.9 ps at FF, skew 24.3 / 28.9 ps, chains 0 to 3 through
  the eight tiles and 4 to 7 of 759, 759, 760 and 86 flip-flops). Its first
  run read 859 flip-flops off chain, because the chain walk stopped at a hold
  buffer; the walk now passes hold buffers. ``top-digest-record`` recorded
  ``3cf43ca39074683a``, and ``top-digest`` and ``digest-fault`` passed.
* ``top-clock-regions``, ``top-views``, ``integration-tables`` (regenerated
  and committed) and ``integration-faults`` (5 faults caught) passed.
* ``regress``: 262,144 blocks (2,097,152 symbols) over seeds 1 to 8 in 50 s.
  ``apb-reset`` passed 17 trials.
* ``scan-tile`` and ``scan-top``: SCAN PASS on 4 and 8 chains (the top's
  2,936 shift cycles in 1,304 s, seven flip-flops out of scan).
* ``flat-timing``: FLAT PASS at SS and FF in both modes (setup +7 ps at SS,
  hold +9 ps at FF).
* ``views-readback``: VIEW READBACK PASS on both levels, 46 groups, the
  largest remainder of a group compared on both sides 6.1 ps (the top's
  ``apb_in`` at hold, fast corner).

* ``power-gate``: GATE_POWER_SUMMARY PASS in 8.7 minutes. The block draws
  114.15 mW at TT and 99.72 mW at SS under the sustained workload (3.653 W
  for 32 instances at TT), and over the whole run the flow reads 109.73 mW
  with the SRAM allowance against sign-off's 108.16 mW (ratio 1.0145).

The ``make signoff`` of a clean checkout of the release commit follows.

Clean-checkout rebuild of 1.2
-----------------------------

``make signoff`` ran from a clean checkout of commit ``bdbd9c6``, the
release commit of 1.2, into an empty ``build/`` with an empty ``HOME``. It
started at 18:01 UTC and ended at 22:01 UTC with exit status 0 after 240
minutes, and left the checkout unchanged (``git status`` empty, so the
regenerated ``doc/integration_tables.rst`` equals the committed one). Every
step passed:

* ``tile-signoff``: the tile rebuilt to run ``728921ea89ce`` and
  ``signoff run --release`` gave SIGNOFF PASS with 28 checks.
  ``tile-final-check`` held every target (58.0%, mean insertion 148.4 ps at
  SS, skew 15.4 / 13.8 ps at SS / FF), and ``tile-digest`` found
  ``ff369574e7120683``.
* ``top-signoff``: synthesis, placement, route and both repair rounds
  rebuilt run
  ``9bb64d1490eb-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``, whose
  ``signoff run --release`` gave SIGNOFF PASS with 30 checks and the figures
  of the working build: setup +13.2 ps at SS, hold +9.1 ps at FF, shift
  setup +353.1 ps, clock-pin slew 44.3 ps at TT, port skew 10.8 ps at SS,
  drop 1.78%, 108.16 mW. ``top-final-check`` held every target (25,352
  cells, SLVT 10.7%, mean insertion 279.0 ps at SS and 200.9 ps at FF, skew
  24.3 / 28.9 ps, chains 0 to 3 through the eight tiles and 4 to 7 of 759,
  759, 760 and 86 flip-flops), and ``top-digest`` found
  ``3cf43ca39074683a``.
* ``top-clock-regions``, ``digest-fault``, ``top-views``,
  ``integration-tables`` and ``integration-faults`` (5 faults caught)
  passed, and each planted fault of these steps was caught.
* ``regress``: 262,144 blocks (2,097,152 symbols) over seeds 1 to 8 in 44
  s. ``fourstate`` passed, and ``apb-reset`` passed 17 trials.
* ``scan-tile`` and ``scan-top``: SCAN PASS on 4 and 8 chains (the top's
  2,936 shift cycles in 1,589 s).
* ``flat-timing``: FLAT PASS at SS and FF in both modes (setup +7 ps at SS,
  hold +9 ps at FF).

CI ran on the same machine for the run's first 27 minutes. The views' read-back and ``make power-gate`` are no
steps of ``make signoff`` and were not run in this checkout; their figures
are those of the working build in the section above.

Release 1.0 against the limits of 1.1
-------------------------------------

The clean checkout of commit ``8123937`` that the rebuild below made, with
its ``build/`` from that run, was given the locked limit files of release 1.1
(die-area bounds of 4,872 um2 for the tile and 63,057 um2 for the top, the
outlines of 1.0 plus 0.5%) and ran ``make tile-signoff`` and
``make top-signoff`` from 22:41 UTC. The layouts were not built again, since
no input of them changed.

=========  ==================================  =========  ==================================
level      verdict                             time       figures
=========  ==================================  =========  ==================================
cpr_tile   SIGNOFF PASS, 28 checks, lock 3/3   4.6 min    20,239 cells, 4,848 um2, 8.50 mW
cpr_top    SIGNOFF PASS, 30 checks, lock 3/3   19.8 min   30,646 cells, 62,743 um2, 108.78 mW
=========  ==================================  =========  ==================================

The first attempt compared the checkout against an older copy of the locked
files and failed ``lock`` on both limit files; it was run again once that
copy matched the current lock. The other figures equal those of 1.0.

Clean-checkout rebuild of 1.1
-----------------------------

``make signoff`` ran from a clean checkout of commit ``16cc448``, the
release commit of 1.1, into an empty ``build/`` with an empty ``HOME``. It
started at 04:14 UTC and ended at 07:06 UTC with exit status 0 after 171
minutes, and left the checkout unchanged (``git status`` empty, so the
regenerated ``doc/integration_tables.rst`` equals the committed one). Every
step passed:

* ``tile-signoff``: the tile rebuilt to run ``728921ea89ce`` and
  ``signoff run --release`` gave SIGNOFF PASS with 28 checks (setup +7.4 ps
  at SS, hold +15.8 ps at FF, 8.50 mW). ``tile-final-check`` held every
  target (mean insertion 148.4 ps at SS, skew 15.4 / 13.8 ps), and
  ``tile-digest`` found ``ff369574e7120683``.
* ``top-signoff``: synthesis, placement, route and both repair rounds
  rebuilt run
  ``aa64209d0e29-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``, whose
  ``signoff run --release`` gave SIGNOFF PASS with 30 checks (setup +19.5
  ps at SS, hold +9.6 ps at FF, 107.87 mW).
  ``top-final-check`` held every target (25,316 cells, mean insertion
  279.0 ps at SS and 200.2 ps at FF, skew 26.7 / 23.2 ps), and
  ``top-digest`` found ``a76c5231c77b80c7``.
* ``top-views``, ``integration-tables`` and ``integration-faults``: the
  tables equal those committed, and the planted faults were caught, as
  were those of ``digest-fault`` and ``top-clock-regions``.
* ``regress``: 262,144 blocks (2,097,152 symbols) over seeds 1 to 8 in 40
  s. ``fourstate`` passed.
* ``scan-tile`` and ``scan-top``: SCAN PASS on 4 and 8 chains (the top's
  2,936 shift cycles in 916 s).
* ``flat-timing``: FLAT PASS at SS and FF in both modes (setup +7 ps at SS,
  hold +10 ps at FF).

The log is not committed, and the lines above are read from it. The
earlier attempts follow.

``make signoff`` ran from a clean checkout of commit ``d4d8879`` into an
empty ``build/`` with an empty ``HOME`` from 00:59 UTC. The tile rebuilt to
run ``728921ea89ce`` (digest ``ff369574e7120683``) and gave SIGNOFF PASS
under ``--release`` (28 checks), and the top's placement and route rebuilt
to those of the working build (the route's DEF digest ``f0d327b3d2547149``
in both). The first repair round then stopped: its clock slew session reads
the route's flow variables, which no rule of the rounds built in an empty
``build/`` (the working build had them from ``make top-report-route``).
Every step that needs the final top failed after it. The regression, the
four-state check and the tile's scan shift passed, and the run ended at
02:10 UTC with exit status 2.

Commit ``b400dd8`` makes those variables an order-only prerequisite of each
round. It was checked out in the same clone, and ``make signoff`` ran again
from 02:14 UTC over that clone's ``build/``, which had begun empty under
``d4d8879``. No input of either layout differs between the two commits.
It ended at 03:54 UTC with exit status 0 after 99 minutes, and every step passed:

* ``tile-signoff``: SIGNOFF PASS under ``--release``, 28 checks (setup
  +7.4 ps at SS, hold +15.8 ps at FF, 8.50 mW); ``tile-final-check`` held
  every target (58.0%, mean insertion 148.4 ps at SS, skew 15.4 / 13.8 ps)
  and ``tile-digest`` found ``ff369574e7120683``.
* ``top-signoff``: both repair rounds rebuilt run
  ``aa64209d0e29-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``, whose
  ``signoff run --release`` gave SIGNOFF PASS with 30 checks (setup +19.5 ps
  at SS, hold +9.6 ps at FF, 107.87 mW); ``top-final-check`` held every
  target (25,316 cells, mean insertion 279.0 ps at SS and 200.2 ps at FF,
  skew 26.7 / 23.2 ps), and ``top-digest`` found ``a76c5231c77b80c7``.
* ``top-views`` and ``integration-tables``: the regenerated
  ``doc/integration_tables.rst`` equals the committed one.
* ``regress``: 262,144 blocks (2,097,152 symbols) over seeds 1 to 8, 8.000
  symbols per cycle, latency 28 to 28; ``fourstate`` and ``scan-tile``
  passed.
* ``scan-top``: SCAN PASS on 8 chains of the final top's netlist (2,936 shift cycles, 1,007 s).
* ``flat-timing``: FLAT PASS at SS and FF in both modes (setup +7 ps at SS, hold +10 ps at FF).
* The planted faults of ``digest-fault``, ``integration-faults`` and
  ``top-clock-regions`` were caught.

The log is not committed, and the lines above are read from it.

Clean-checkout rebuild
----------------------

``make signoff`` ran from a clean checkout of commit ``8123937``, the
release commit, into an empty ``build/``, started at 15:27 UTC with an empty
``HOME``, and ended with exit status 0 after 171 minutes. Every step passed:

* ``tile-signoff``: the tile rebuilt to run ``728921ea89ce`` and
  ``signoff run --release`` gave SIGNOFF PASS with 28 checks (setup +7.4 ps
  at SS, hold +15.8 ps at FF, 8.50 mW); ``tile-final-check`` held every
  target (58.0%, mean insertion 148.4 ps at SS, skew 15.4 / 13.8 ps), and
  ``tile-digest`` found the recorded digest ``ff369574e7120683``.
* ``top-signoff``: the top rebuilt through placement, route and both repair
  rounds to run
  ``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b``, whose
  ``signoff run --release`` gave SIGNOFF PASS with 30 checks (setup +19.0 ps
  at SS, hold +10.0 ps at FF, 108.78 mW); ``top-final-check`` held every
  target (mean insertion 272.3 ps at SS and 196.0 ps at FF, skew 28.7 /
  25.3 ps, 30,646 cells), and ``top-digest`` found the recorded digest
  ``2bd0f92df17a88d5``.
* ``top-views``, ``tile-views`` and ``integration-tables``: the views equal
  those of the working build (Liberty, LEF and scan chain files compared
  without their date lines), and the regenerated
  ``doc/integration_tables.rst`` equals the committed one (the checkout was
  clean after the run).
* ``regress``: 262,144 blocks (2,097,152 symbols) over seeds 1 to 8, 8.000
  symbols per cycle, latency 28 to 28; ``fourstate``, ``scan-tile`` and
  ``scan-top`` (8 chains, 916 s) passed; ``flat-timing`` passed at SS and FF
  in both modes (setup +7 ps at SS, hold +10 ps at FF).
* The planted faults of ``digest-fault``, ``integration-faults`` and
  ``top-clock-regions`` were caught.

The figures equal those of the README. The log is not committed; the lines
above are read from it.

The rebuild before it:

``make signoff`` ran from a clean checkout of commit ``38a1cfc`` (SLVT clock
trees, the west and east band drivers, tile leaves of 30 registers) into an
empty ``build/``, started at 09:48 UTC with an empty ``HOME``. The tile
rebuilt to the layout of run ``728921ea89ce`` (digest ``ff369574e7120683``,
recorded from the working build before that commit) and gave SIGNOFF PASS
with 28 checks. The top was built to run
``b714098595a6-54f336df7485-eco-a8270a7abc26-trim-00ced369e18d``: its target
checks held (mean insertion 272.8 ps at SS, skew 26.9 / 24.6 ps), and its
sign-off failed ``clocks`` on two registers (64.4 ps of slew at TT) and
``record`` on power (108.74 mW against 104.7 mW recorded for the LVT top).
``top-digest`` failed, since that top's digest was not recorded. The long
regression, the four-state check and the tile's scan shift passed.
Flat timing passed at SS and FF in both modes, and the top's scan shift simulation passed on that top. The run took 203 minutes and ended with exit status 2 from ``top-signoff`` and ``top-digest``.

The repair rounds of commit ``7ea80f3``, which split the net of those two
registers, were then run on the same route in the working build
(``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b``); that top has not been rebuilt from a clean checkout.

The earlier rebuild, of the LVT layouts:


``make signoff`` ran from a clean checkout of commit ``545d388`` (whose flow
is that of the final top) into an empty ``build/``, started at 04:04 UTC with
an empty ``HOME``. The tile rebuilt to the recorded layout digest
(``8187f5bda8bb6f08``) with SIGNOFF PASS, and the top through both repair
rounds to run ``5f0f7004144c-dacb5aa5990c-eco-0862a553647a-trim-ca583674ac91``
with the same keys as the recorded run: its ``6_final.odb``, ``6_final.v``
and ``6_final.sdc`` are byte for byte those of the recorded run, its SPEF
differs in the date line only, and its routed DEF has the recorded digest
``c67f80bb98872754`` (checked by ``scripts/layout_digest.py`` against
``runs/layout_digests.txt`` of a later commit). The two GDS files differ
byte for byte and were not compared further. Its sign-off gave SIGNOFF PASS with 30 checks and the same
figures (setup +14.9 ps at SS, hold +11.1 ps at FF, 104.7 mW, 30,773 cells),
its target checks the same skew (30.1 / 27.4 ps) and mean insertion (341.3
ps), the integration tables equal to those committed, and ``make regress``,
the four-state check and both scan shift simulations passed. Flat timing passed at SS and FF in both modes. The run took 183 minutes and
ended with exit status 2 from the two steps below.

Two steps failed, both written down here: ``top-final-check`` on the mean
insertion (the open row of ``signoff/pending``), and ``top-digest``, since
the digest of the final top was recorded only after ``545d388``.
