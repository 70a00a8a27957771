Tile trial synthesis
====================

The first synthesis of ``cpr_tile`` at ``PHASES_PER_TILE`` = 4 was a flat
Yosys run (``synth -flatten``, ``dfflibmap``, ``abc -D 888``) on the LVT SS
libraries. It gave 13,018 cells, of which 1,450 are flip-flops and 32 are
``ICGx1_ASAP7_75t_R`` clock gates.

The flow's synthesis and placement of the same RTL (run ``e1fc1ff9ec35``)
placed 18,765 cells, after buffering, scan flip-flops and timing repair.
Both figures lie below the planned 26,000. P = 4 is the largest value that
the architecture allows, since P = 5 would need an 8-bit phase index, so P
stays at 4 and the planned size is the one to correct: about 19,000 placed
cells per tile. No logic was added to reach a size.

The top's own logic at P = 4 gave 15,723 cells in the same flat Yosys run,
with the tiles and SRAMs as black boxes, and 27,172 placed cells in run
``9ef70fa9cde5`` (see `top_place.rst`), above its estimate of 19,000. The
difference is mostly buffering of the broadcast and the de-rotation.

.. _top_place.rst: top_place.rst
