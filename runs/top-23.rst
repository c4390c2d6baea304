top-23: the top of the configuration mends by make signoff, from a clean clone
==============================================================================

``top-23`` is the top that ``make signoff`` builds in a clean clone on a new
machine, on the tile of record ``tile-14``, at the Makefile's four threads.
The clone was pulled to 349397d before the top started: the ring node and
the configuration receiver of 200d8a9 and f8fbeb5, the top's constraints
without a driving cell in the views mode (051aa9f), and the floorplan's
density-limited strips, off by default (95fed74). ``top-22``, the same make
at 3281fb5 in the previous build folder, was lost with that machine during
its detailed route and has no record.

Synthesis and floorplan
-----------------------

The top synthesises to 60,028 cells in the flow's count (60,008 in the
sign-off size check, 56,605 without buffers and ties against its 60,000),
302 more than ``top-20``: the ring node's engine now takes two steps a cycle
and keeps a finished triple. The logic column grows one step:

::

   outline: 8714.7 um2 of top cells, logic column 113.184 um, die 841.536 x 103.680 um (8.12:1)

The grid stage wrote the same feed points as before; only the header line
of the ``[power]`` section names the new die.

Stages to the global route
--------------------------

=============================  ========  ==========  =========  =========  =======  ==========
point                          WNS ps    TNS ps      hold SS    hold FF    cells    area um2
=============================  ========  ==========  =========  =========  =======  ==========
tree, before repair            -574.3    -177,467.2  -209.1     -132.6     64,244   10,353.1
after the tree                 -51.3     -2,978.9    +10.3      -9.8       70,375   11,009.7
global route, before repair    -84.2     -10,372.3   -11.5      -13.1      70,375   11,009.7
``top-20``, after the tree     -7.2      -15.2       +13.2      +4.2       69,103   10,840.9
``top-20``, route before rep.  -23.1     -1,445.4    -26.2      -20.8      69,103   10,840.9
=============================  ========  ==========  =========  =========  =======  ==========

The worst paths before the tree's repair are clock gating checks of the
input skid buffer's gates, from the sequencer's ``next_buffer`` (launch
clock 501.8 ps, gate clock 241.0 ps). After the tree they lie in the
probability unit (``u_tanh.abs_x`` to ``c1_2``, ``cap_log2e`` into the
exponent argument's product) and in the divider, whose RTL did not change.
The cause of the gap to ``top-20`` is not separated. The tree found 6,546
endpoints short of hold and inserted 145 hold buffers.

The global route ended without overflow after 20 extra iterations
(1,047,279 um of wire; usage 40.9% on M4, 36.6% on M3, 29.4% on M6).
Placement took 38 minutes, the tree 36, the global route 37 before its
repair began. Its repair was still running when this record was written: the first
setup repair after the route's slew repair reached -62.1 ps (TNS
-6,115.9 ps, 792 endpoints at its start at -181.9 ps) after 2,028
iterations, and hold repair began at -13.1 ps (02:21, 82 minutes into the
route stage, against 32 minutes for ``top-20``'s whole route and repair),
and the detailed route, ECO stage, finish, views (with the timing model
check), both sign-off runs, flat timing and the project's own checks had
not run.

Trial top-23p: density-limited strips beside the pin channels
-------------------------------------------------------------

The same clone's files in a second folder, with
``PIN_CHANNEL_PARTIAL="8 50"``: an 8 um strip held to 50% beside each of the
four free strips, removed after the global placement. Cell density in
5 x 10 um bins of the west pin channel after placement (x from 290 um, y
from 0 um, per cent, from a scratch script outside the repository):

::

   x (um)        295 300 305 310 315 320 325
   top-23, y 20   59  82  66  66  93  96   9
   top-23p, y 20  39  45  67  68  57  74  20
   top-23, y 30   60  75  71  79  83  93  11
   top-23p, y 30  33  42  64  75  63  65  18
   top-23, y 0    15  31  36  34  41  43  18
   top-23p, y 0   41  48  59  57  52  58  37

The strips emptied the bins beside the inner memory column's pins, where
``top-20``'s detailed route left its last violations, and moved cells into
the spine under the memory group. The logic column's west edge (x 370 to
380 um, y 20 to 35 um) stayed at 89 to 100% in both. Timing was worse:

=============================  ========  ==========  =========  =========
point                          WNS ps    TNS ps      hold SS    hold FF
=============================  ========  ==========  =========  =========
top-23p, after the tree        -67.5     -24,249.6   +10.3      +6.9
top-23p, route before repair   -99.6     -43,250.7   -28.9      -23.0
=============================  ========  ==========  =========  =========

Its global route also ended without overflow, with 1.5% less wire
(1,031,166 um). The trial was stopped in its global route's repair, before
its guides were written, so the routing demand in the channel was not
compared. The option stays off, and ``top-23`` goes on with the default.
