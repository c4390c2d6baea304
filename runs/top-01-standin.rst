top-01-standin: first placement of the top
==========================================

The top's RTL was not complete yet, so the top flow was first run on a
stand-in of the same ports, macros and instance names, with the real input,
probability and divider units. It had 48,900 cells of its own, more than the
real top will have, which made it a hard test of the floorplan.

Result
------

Two faults showed.

``repair_timing`` ran before detailed placement, printed its first line and
then made no progress for 15 minutes:

::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -278.795 | -20952.3 | -38093.4 | 690 | u_prob...

On the legalised database the same command advanced at about ten endpoints
a second, but still took over ten minutes for 752 failing endpoints.

After a change to the keep-outs, detailed placement stopped:

::

   [WARNING DPL-0004] Placed in rows check failed (234).
   PHY_EDGE_ROW_99_7_Right_1181
   [ERROR DPL-0033] detailed placement checks failed.

The blockage script had joined every pair of macros less than 10 um apart,
including an accumulator memory and the memory group beside it, and the
blockage covered the end caps of the rows between them.

Fix
---

Setup repair now runs after a first legalisation and works on a share of the
failing endpoints that each level sets (all of them in the tile, a tenth at
the top). Blockages are made only between the tiles and in the gaps beside
the center, from the sorted edges of the tiles and the center. Beside the
center they stop at the memories' halo. ``tapcell`` drops row pieces
narrower than 2.16 um, which the channels left.

Not checked
-----------

The stand-in's timing (-287 ps before repair) says nothing about the real
top and is not carried forward.
