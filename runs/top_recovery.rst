Recovery at the top
===================

The top of release 1.1 is built from flat synthesis, with scan links
repaired for hold to their own margin, the east band's clock leaves cut to
30 registers in the tree and the routed split of clock nets keyed on the
slew at TT. The outline, the pins, the supply grid and the bumps are those
of 1.0, and the tile keeps its 1.0 layout (run ``728921ea89ce``), since no
input of its build changed. The runs are placement ``aa64209d0e29``, route
``aa64209d0e29-49819e9ab570`` and the two repair rounds
``aa64209d0e29-49819e9ab570-eco-1981a1ed212e`` and
``aa64209d0e29-49819e9ab570-eco-1981a1ed212e-trim-780351a1d438``, the final
top. The top of 1.0 is run
``b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b``.

Flat synthesis
--------------

``SYNTH_HIERARCHICAL = 0`` folds the de-rotation's constant coefficient
bits, which the kept module ports held at tie cells. Yosys joins the scopes
of a flat name with ``.``, so the floorplan and placement hooks that find
instances by name (``scan_insert.tcl``, ``scan_order.tcl``, ``guides.tcl``,
``macros.tcl``) and the placed report's groups take either separator. Flat
synthesis also merges equal registers: the top holds 2,369 flip-flops
against 2,433. Sign-off's ``equiv``, ``rtl``, ``gatesim`` and ``bench``
checks passed on the flat netlist.

Synthesis gave 21,328 cells against 26,278, and the placed top 23,159. Tie
copies fell from 1,845 to 161 (the constant pins of the tiles and SRAMs
remain), and the timing-driven placement buffers rose to 2,941.

Hold margins
------------

A scan link is a scan flip-flop's ``SI`` driven, through buffers only, from
the ``QN`` of another scan flip-flop on the same clock net. Both ends share
the clock down to one leaf, so their skew is that leaf's wire alone.
``flow/cpr_top/hold_margins.tcl`` repairs setup and every other path to 20
ps with the links taken out of the hold repair, then the links to 10 ps,
after the tree and again after global route, where the flow's own repair
(which holds every path to one margin) is switched off. The routed repair
rounds hold every path to 5 ps, below both margins.

The 10 ps come from the routed 1.0 top, whose 1,748 links were held to 20
ps. Read with the final extraction at FF, they kept at least 18.3 ps of hold
in both modes, and 99% of them lost at most 9.1 ps from the tree's estimate
to the extraction.

After the tree, the same placement was repaired with the links at 10 ps and
at 20 ps:

==========================  ============  ============
after the tree              links 10 ps   links 20 ps
==========================  ============  ============
scan links                  1,679         1,679
hold buffers, other paths   1,654         1,654
hold buffers on links       0             942
setup, worst, SS            +0.1 ps       +0.1 ps
hold, worst                 +14.1 ps      +20.0 ps
==========================  ============  ============

The links need no buffer at 10 ps, so no hold buffer moved onto a setup
path, and setup is the same with either margin. The worst setup path after
the tree in both runs runs from a delay SRAM's read port into the
de-rotation (``u_delay_buffer.u_ram_north.u_macro/rdata_out[54]`` to
``u_derotator.g_symbol[3].u_symbol.i_held_sum[7]``, -0.3 ps at SS with the
tree's wire estimate). The SRAM's clock buffer still stands beside its leaf
buffer 31 um away, and its clock pin reads 331 ps late against 250 ps early
at the capture register. The first repair round moves that buffer to the
SRAM's pins, and the routed top ends at +19.5 ps. The loss of 7.3 ps that
the cut measured at 1.0 came with 86 link buffers at 10 ps on the
hierarchical netlist; that case was not run again.

Global route added 99 hold buffers (1.0: 256) and the repair rounds 3, so
the final top holds 1,756 hold buffers against 2,816.

Clock leaves
------------

The tree's wire estimate takes M5, while the leaves route on M2 and M3. On
the top of 1.0 the east band's leaves of 60 registers routed 1,004 to
1,689 ohm to their farthest register and read 36 to 50 ps at TT, and one
of 30 registers within 13 um of its buffer routed 2,112 ohm and read 59.3
ps, with 13.5 ps at the buffer's output. The tile's leaves of 30 registers
routed at most 1,345 ohm (``make tile-clock-leaves``). ``post_cts.tcl`` now
cuts every east band leaf into groups of at most 30 registers along the
longer side of its box, and a copy of the leaf buffer drives each further
group from the buffer's own input. The tree's 25 east band leaves of 47 to
60 registers were cut in two, with 25 buffers.

The routed split stays as a backstop on every clock net of the builder's.
``scripts/clock_slews.tcl`` reads the route's extraction with the TT
libraries alone, in a session of its own, and the first repair round splits
each net with a register over 45 ps. On the route the worst register pin
read 48.0 ps at TT (the two delay SRAMs' clock nets 119.3 and 77.2 ps, their
buffers still beside the leaves), and three nets were split. The first
round's extraction read 43.5 ps at worst.

The cost of the cut was measured on the same flat placement
(``aa64209d0e29``) with ``EAST_LEAF_REGISTERS = 60`` in a scratch checkout,
which leaves every east band leaf whole, built through both repair rounds
(route ``aa64209d0e29-e4e351013ef8``). The figures come from the flow's final
report (setup), ``make top-final-check`` (skew and insertion),
``make top-cells`` and ``scripts/clock_slews.tcl`` on each final extraction
at TT:

==================================  ================  ================
final top                           leaves whole      leaves cut to 30
==================================  ================  ================
setup after the tree, before repair -31.4 ps          -34.8 ps
setup, SS, flow's final report      +19.3 ps          +19.5 ps
skew, SS / FF                       18.7 / 17.7 ps    26.7 / 23.2 ps
mean insertion, SS                  276.2 ps          279.0 ps
scan links after the tree           1,811             1,679
hold buffers, tree / final          1,439 / 1,587     1,654 / 1,756
placed cells                        25,117            25,316
leaf splits of the repair rounds    9                 3
worst east band leaf, TT            44.9 ps           35.7 ps
worst clock pin, TT                 46.3 ps           43.5 ps
==================================  ================  ================

The cut bought 9.2 ps of slew on the east band's leaves and cost no setup
on the final top, which the repair after the tree and the routed rounds
made up (3.4 ps before repair). It cost 8.0 ps of skew at SS and 169 hold
buffers. With the leaves cut, 132 register pairs no longer share a leaf and
are held to 20 ps as other paths rather than 10 ps as links, which accounts
for part of the hold buffers. The rest, and the earlier registers that set
the skew, were not separated. The worst clock pin of both tops is the
split SRAM clock net of the first round, not an east band leaf. Without the
cut, the routed split at 45 ps split 9 nets and every east band leaf ended
below 45 ps. The cut is therefore a margin rather than a need, and it is
kept in 1.1 as planned. A later release can weigh the skew and hold buffers
against it.

Results
-------

Sign-off figures of both tops (``signoff run``, the 1.1 top in
``build/signoff/cpr_top``), and cells by class from ``make top-cells``:

===================================  ================  ================
figure                               1.0               1.1
===================================  ================  ================
setup, SS, func / shift              +19.0 / +311.1    +19.5 / +359.1
hold, FF, func / shift               +10.0 / +10.0     +9.6 / +9.6
clock-pin slew, TT (bar 60 ps)       59.3 ps           43.1 ps
port-register skew, SS               15.4 ps           6.7 ps
skew, SS / FF (bar 44 ps)            28.7 / 25.3 ps    26.7 / 23.2 ps
mean insertion, SS / FF (bar 296)    272.3 / 196.0 ps  279.0 / 200.2 ps
static drop, worst rail              1.80%             1.79%
placed cells                         30,646            25,316
cell area                            4,069.9 um2       3,246.7 um2
hold buffers                         2,816             1,756
clock cells                          298               320
tie copies                           1,845             161
wire length                          176,412 um        188,866 um
power, sign-off's estimate, TT       108.78 mW         107.87 mW
===================================  ================  ================

The top gives 5,330 cells and 823 um2 of cell area back. Setup and hold
moved by less than 1 ps. The worst hold path at FF is now a scan link, the
``QN`` of ``u_map_slicer.soft_out[25]`` to the ``SI`` of
``u_output_reg.soft_q[28]`` without a buffer, both on
``clkbuf_leaf_7_clk_tap_east_middle_net``, at +9.6 ps against its margin of
10 ps. The mean insertion rose by 6.7 ps, because the cut
east band leaves are driven from the leaf buffers' inputs and the regions
were balanced to a later target (294.4 ps against 292.2 ps in the first
repair round). The wire grew by 7%, mostly on M2 and M3, for the reason
given in the next section.
Flat timing of both netlists passed at SS and FF in both modes (setup +7 ps
at SS, hold +10 ps at FF).

Wire
----

``scripts/wire/compare_runs.sh`` reads every net of both tops at global
placement, placement, the tree, global route and the final layout, and
sorts them by class and by the first cell behind their buffers:

==========  ========  ========  ========
layer       1.0       1.1       change
==========  ========  ========  ========
M2          68,469    74,947    +6,478
M3          60,989    68,198    +7,208
M4          35,459    34,337    -1,122
M5 to M7    11,495    11,384    -111
total       176,412   188,866   +12,454
==========  ========  ========  ========

The growth is already there after global placement (half-perimeter wire
146,800 against 157,711 um), and it is not in the scan chains, the hold
buffers or the tie cells. The scan part of the link nets is shorter
(9,303 against 10,887 um routed), the hold buffers' nets lost 279 um and
the tie cells 1,714 um. The logic grew by about 10,000 um, the trees of
the 14 coefficient registers ``u_derot_coef.cosine[*]`` and ``sine[*]``
by 5,977 um (4,919 loads against 3,712 behind their buffers), and the east
band's nets by 15,110 um.

The cause is global placement's routability mode. On the flat netlist its
first congestion estimate reads higher, and it inflates the cells by 41%
where 1.0 had 2.5%, so the east band's logic is spread thinner::

   1.0  [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1245
        [INFO GPL-0051] Inflated area:                  98.636 um^2 (+2.53%)
        [INFO GPL-1014] Final placement area: 4131.18 (+4.95%)
   1.1  [INFO GPL-0047] Routability iteration weighted routing congestion: 1.3532
        [INFO GPL-0051] Inflated area:                1247.696 um^2 (+41.01%)
        [INFO GPL-1014] Final placement area: 4589.58 (+52.11%)

Global placement of both tops again from their ``3_2_place_iop.odb`` with
the route's flow variables (``scripts/wire/placement_trial.sh``, compared
by ``scripts/wire/hpwl_classes.py``) gives, with routability off:

================================  ========  ========
after global placement, um        1.0       1.1
================================  ========  ========
routability on (the flow's)       146,800   157,711
routability off                   145,782   144,754
coefficient register trees, off   4,812     5,786
================================  ========  ========

The 1.1 top was then placed with ``GPL_ROUTABILITY_DRIVEN = 0`` added to
``flow/cpr_top/layout.mk`` in a scratch checkout, through the tree and
global route (placement ``30b8230df0be``, 4 threads). Global route ended
without overflow at 212,593 um against 227,919 um, with M2 at 18.5% against
20.2% of its resources. On the route's report the clock's paths read -0.3
ps at SS (the flow's top: -0.4 ps), but ``scan_en`` to
``u_apb_slave.u_open_sync.sync_stage_1``, a path under the 888 ps crossing
bound across the die from the port in the south edge, read -30.7 ps at SS
against +3.7 ps. That is below the floor of
-10 ps at which detailed routing starts, so the placement was not taken
further, and the 7% stays in 1.1. The measured gain is left for a later
release, with that path to be buffered first.

Not checked
-----------

The 1.1 top was built once, and the link margin's effect on setup was
compared after the tree only. The top with whole east band leaves was not
signed off, and its figures are the flow's and the project's own checks.
Power from gate-level activity is reported in ``runs/power.rst``.
