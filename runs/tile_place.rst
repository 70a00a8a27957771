Tile placement at 888 ps
========================

Run ``e1fc1ff9ec35`` (synthesis ``synth-c34b00e10c7e``), ORFS on 8 threads.
Synthesis took 28 s, the floorplan 52 s and the placement stage 2 min 36 s.

======================  =================  =================
figure                  global placement   placement stage
======================  =================  =================
placed cells            18,737             18,765
cell area               2,459 um2          2,462 um2
core                    58.9 x 70.5 um     58.9 x 70.5 um
utilization             59.8%              59.9%
SLVT share              0%                 1.2%
setup WNS at SS         -70.5 ps           +6.2 ps
setup TNS at SS         -6,914 ps          0
======================  =================  =================

After global placement every one of the worst paths started at the bank
select of the ring-weight file::

   -70.5     20  u_weights/active_bank$_SDFF_PN0_/QN -> g_symbol[1].g_phase[2].u_rot/metric[3]$_SDFF_PP1_/D

This is the known risk of the plan: one register selects the bank for all
sixteen entries of eight read ports (335 loads) ahead of the 16:1 read and
the 12-bit saturating add. The placement stage's repair buffered that net and
swapped the critical cells to SLVT, which met the path with 6.2 ps to spare::

     6.2     23  u_weights/active_bank$_SDFF_PN0_/QN -> g_symbol[0].g_phase[0].u_rot/metric[10]$_SDFF_PP1_/D
     8.1     17  g_symbol[0].g_phase[0].u_rot/q_pair_sum[2]$_DFF_P_/QN -> g_symbol[0].g_phase[0].u_rot/sliced_error_q[7]$_DFF_P_/D

Earlier runs of the same floorplan showed two faults of the flow that were
fixed before this run. ABC mapped 53% of the cells to SLVT, so synthesis now
maps to LVT and RVT only and repair swaps critical cells to SLVT. Keeping
every small module as its own hierarchy gave 1,104 tie cells on the Booth
multipliers' constant outputs, and a minimum keep size of 400 cells removed
them and 15% of the area.

The placement checks (``make tile-check``) found no SDC query that matches
nothing, no unconstrained endpoint, no illegal placement and no unconnected
supply pin in ``func``, ``shift`` and the flow mode, and the target check held
utilization, pin edge, layers and the scan swap. Each of their 12 planted
faults (``make tile-faults``) was caught.

Not checked at this stage: clock tree, routing, IR drop and the port-register
skew, which need the later stages.
