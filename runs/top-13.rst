top-13: pin channels of 38.9 um
===============================

The B8 netlist laid out from the floorplan on in ``build/attn_top_13`` with
``PIN_CHANNEL=38.9`` (commit 9a2775f, where the override was added; the
flow's default from 206c29b), hold repair with the kit's delay cells and the
resistance-aware global route with its repair step. Four threads for every
stage, eight for the detailed route.

Floorplan
---------

::

   outline: 8666.3 um2 of top cells, logic column 112.320 um, die 839.808 x 103.680 um (8.10:1)
   floorplan: pin channel kept free from 293.746 to 296.746 um
   floorplan: pin channel kept free from 325.752 to 328.752 um
   floorplan: pin channel kept free from 511.474 to 514.474 um
   floorplan: pin channel kept free from 543.480 to 546.480 um

The rows between the free strips are 29.0 um wide, against 22.1 um with
32 um channels. The logic column is 0.864 um narrower, since the wider
groups' spine counts for cells. ``flow/scripts/power_sources.tcl`` on this
grid gives the same 29 VDD and 28 VSS bumps at the same places.

Placement and clock tree
------------------------

Placement repair stopped short of its last endpoints (RSZ-0062) with the
worst at ``u_array.u_denominators.sums[0][187]``. After the tree:

==========================  ==============  ==============
figure                      top-11          top-13
==========================  ==============  ==============
setup at SS                 -73.7 ps        -2.3 ps
TNS                         -340.0 ps       -2.3 ps
hold at FF                  +1.6 ps         +5.7 ps
cells                       69,008          68,842
cell area                   10,731 um2      10,707 um2
hold cells (by name)        5,895, 601 um2  5,502, 562 um2
west channel cell area      1,809 um2       1,971 um2
densest 10 um bin there     96.9%           87.1%
==========================  ==============  ==============

The channel's cell area is taken between the memories' boxes (x 291.6 to
324.0 um in ``top-11``, 291.6 to 330.5 um here); it holds more cells, among
them 455 um2 of the input skid buffer, on 29.0 um of rows instead of 22.1.

Global route and repair step
----------------------------

The route converged without overflow (23.99% of resources used):

==================  ========  ========  =========  =========
point               WNS ps    TNS ps    hold FF    hold SS
==================  ========  ========  =========  =========
before repair       -26.9     -518.1    -17.5      -15.6
saved route         -29.9     -127.8    -14.6      -2.6
repair step         -6.8      -7.6      -14.7      -2.6
==================  ========  ========  =========  =========

The stage's setup repair ended at +10.1 ps in its own view and hold repair
at +10.0 ps (379 endpoints); the saved route then read -29.9 ps, and the
repair step took it to -6.8 ps. Hold at FF is left for the ECO stage.

Detailed route
--------------

The detailed route (eight threads) started at 15:20 UTC from the repaired
global route, whose 32 repair buffers had no supply connection yet (review
row B20; the finish stage connects them):

::

   [INFO DRT-0199]   Number of violations = 41470.     (first pass)
   [INFO DRT-0267] cpu time = 03:18:15, elapsed time = 00:25:50, memory = 26753.91 (MB), peak = 28266.21 (MB)

against 50,458 after ``top-11``'s first pass (32 um channels, delay cells
for hold), 83,086 after ``top-10d``'s and 67,154 after ``top-09``'s. The
M4 end-of-line keep-outs (4,839), M2's (4,332), M3 metal spacing (2,832)
and shorts on M4 (1,814) lead. The second pass:

::

   [INFO DRT-0199]   Number of violations = 15743.
   [INFO DRT-0267] cpu time = 04:16:56, elapsed time = 00:33:52, memory = 29066.41 (MB), peak = 32442.64 (MB)

against 22,975 after ``top-11``'s second pass; M4 end-of-line keep-outs
(2,847) and M3 metal spacing (1,907) lead. The third pass brought it to
13,930:

::

   [INFO DRT-0199]   Number of violations = 13930.

The route was still running when this record was written.
