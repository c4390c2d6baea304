tile-05-groute: vertical overflow over the value multipliers
=============================================================

The first global route of the tile with a clock tree (``5_cts.odb`` of
``tile-05``) used the platform's reserve of 0.25 on every layer, M2 to M5.
After 100 extra iterations three edges were still over capacity, and the
stage stopped:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              143840         92598           64.38%             0 /  0 /  0
   M3              192283        152798           79.47%             0 /  0 /  0
   M4              152675         85022           55.69%             0 /  1 /  1
   M5              137942         79970           57.97%             0 /  1 /  2
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0116] Global routing finished with congestion.

Every region in the congestion report was a vertical one, a single track
over capacity, on two neighbouring cells of the grid near (12, 55) um. The
nets there belong to the Booth partial products of the value accumulator.
Both vertical layers were the busier ones (M3 at 79%), while the horizontal
layers stayed near 60%, so the reserve was too large on the vertical layers
and not short anywhere else.

Fix
---

The vertical layers M3 and M5 now keep 0.15 in reserve, and the horizontal
layers M2 and M4 keep 0.25. M2 keeps its reserve for the detailed router's
pin access, since every cell pin of the kit is reached from M2.

==================  ===========  ===========
figure              0.25 flat    M3, M5 0.15
==================  ===========  ===========
overflow            3            0
extra iterations    100          5
M3 usage            79.5%        69.8%
wire length         290,945 um   273,707 um
==================  ===========  ===========

The global route then finished without overflow, and repair on its
parasitics left setup at +0.8 ps (slow corner) and hold at +7.7 ps (fast
corner).
