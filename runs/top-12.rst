top-12: a density cap over the pin channels, dropped
====================================================

The flow of commit 2e1f4a2 from the floorplan on (``build/attn_top_12``,
four threads), which added a partial placement blockage over each pin
channel's middle, between the 3 um strips, at a maximum density of 60%:

::

   floorplan: pin channel's middle from 296.746 to 318.840 um at most 60% dense
   floorplan: pin channel's middle from 508.858 to 530.952 um at most 60% dense

The global placer took it (final placement area 9,247.54 um2, same cell
count as ``top-10c``), and the scan stitcher and ``repair_design`` ran as
before (4,556 buffers in 1,442 nets). The legalisation after that repair
then ran on one core for 32 minutes without ending, where ``top-10c``'s
took under a minute, and the run was stopped. The legaliser seems to treat
the partial blockage as a hard one and to search far for room for the
channel's cells; that was not confirmed. The blockage, its setting and the
floorplan check's demand for it were taken out again; ``top-11``'s floorplan
is the flow's.
