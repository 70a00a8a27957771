Top placement at 888 ps
=======================

The top was synthesized with the tiles and SRAMs as black boxes and placed in
a 341.28 x 170.64 um outline (aspect 2.00), with the tiles in two rows of four
about an 11.9 um middle channel and 4.3 um between neighbours. The tile's
views came from its placed and later its routed database. Slacks are those of
the ``func`` constraints at SS with ideal clocks.

First run
---------

Run ``9ef70fa9cde5`` placed 27,172 of the top's own cells (2,433
flip-flops). After global placement the worst paths all started at
``scan_en``, which the flow constraints leave free::

   -151.5      5  scan_en -> u_loader/weight_data[7]$_SDFF_PP1_/SE

and a trial global route overflowed in 1,172 cells. Two causes were found in
the placement picture and the paths. The scan chains were stitched in name
order before placement, which tied distant units together and pulled them
across the die; the top's chains are now stitched by location after global
placement. The input register and the strip stages piled up beside the SRAMs,
because wire length alone does not place a pure pipeline; inclusive regions now
guide them during global placement only (kept longer, the legalizer refused to
place port buffers inside them, DPL-0036).

Second run
----------

Run ``152443f733ef`` (synthesis ``synth-7a743bb306b4``, tile views from the
routed tile ``b329ca02599f``):

==============================  =================  =================
figure                          global placement   placement stage
==============================  =================  =================
top's own cells                 27,400             27,421
setup WNS at SS, ``func``       +15.4 ps           +14.8 ps
hold, ideal clocks              +1.4 ps            +1.3 ps
trial global route overflow     698 cells          0
==============================  =================  =================

The worst functional paths end at the MAP slicer, where the threshold-set
select fans out about a hundred ways ahead of the compare and count, and in the
selector's minimum tree::

   +15.4     19  u_control_slice/g_stage[2].valid -> u_map_slicer/hard[39]
   +23.4     12  u_selector/held_metric[104] -> u_selector/g_half[1].metric[0]

The overflow after global placement came from unlegalized cells over the
tiles and was gone after legalization. The flow constraints still showed
-81 ps on ``scan_en`` into the tiles' ``scan_en`` pins, since both the top and
the tile had given the outside half of the period. The flow mode now starts
the top's part of ``scan_en`` at the port (the tile keeps its half), which is
not yet seen in a run.

The placed top's own cell count, 27,421, lies above the planned 19,000 (the
sign-off limit is 38,000). The difference is buffering of the broadcast, the
de-rotation and the scan enable.

``check_placed.tcl`` was clean in ``func``, ``shift`` and the flow mode, and
the three planted faults of ``make top-faults`` were caught. The early
sign-off run on the top's floorplan passed lock, placement, exceptions,
constrained and sdc. Not run on the top: the clock tree, routing, IR drop,
hold with a real tree and timing in ``shift`` beyond its constraints.
