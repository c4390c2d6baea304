top-17: the top on tile-09, with its arrays mapped to flops
===========================================================

The flow of commit 54e8b3d, up to the global route and its repair step, on
four threads: the top synthesised with its register arrays mapped to flops
(record ``top-16``) and placed around ``tile-09``, whose chains end on their
``scan_en`` gates and which is 0.864 um wider than ``tile-08``. The tile's
views were those of ``tile-09``'s own build, so the tile was not built again.

::

   outline: 8673.5 um2 of top cells, logic column 112.320 um, die 847.584 x 103.680 um (8.17:1)

==================  ========  ==========  =========  =========  =======
point               WNS ps    TNS ps      hold FF    hold SS    cells
==================  ========  ==========  =========  =========  =======
placed              -23.7     -274.9      -6.4       n/a        62,075
after the tree      -42.7     -44.2       +4.9       +11.6      69,348
global route        -25.1 b   -1,113.2 b  -3.5 b     -1.9 b     69,348
saved route         -68.3     -634.1      -10.9      -5.0       69,746
repair step         +2.1      0.0         -10.9      -5.0       69,785
==================  ========  ==========  =========  =========  =======

The tree took 5,146 hold buffers. The global route converged without
overflow after 22 congestion iterations, with 24.26% of the resources used
(M4 the fullest at 41.0%). Setup is met after the repair step, and hold at FF
(-10.9 ps, ``u_input.u_decode.pin_data[18]`` to ``u_array.west_key[33]``) is
left for the ECO stage, as in ``top-15``.

The die is 6.9 um wider than ``top-15``'s, from the wider tile, and its
8.17:1 outline fails the floorplan check's 8.0:1 (review row B19, pending).
It is the first top whose database follows the current flow, and it is kept
in ``build/attn_top_17`` (with ``tile-09`` in ``build/attn_tile_09``).

Hold and the top's moves in the repair step (review rows B22, B23)
------------------------------------------------------------------

The repair step was run twice more on the same ``6_groute_raw.odb``, each in
a session of its own with the step's commands and one change (scripts not in
the flow; logs ``6_grepair_b22h.log`` and ``6_grepair_b23m.log``):

=====================================  ========  ==========  =========  =========
repair step                            WNS ps    TNS ps      hold FF    hold SS
=====================================  ========  ==========  =========  =========
the flow's                             +2.1      0.0         -10.9      -5.0
with ``repair_hold`` after setup       -31.6     -852.8      +0.9       +9.5
with the top's ``setup_repair_moves``  -10.4     -41.1       -10.9      -5.0
=====================================  ========  ==========  =========  =========

Hold repair found 242 endpoints and inserted 16 cells, and setup came out
34 ps worse after the legaliser and the end of the incremental route. The
top's restricted moves repaired setup less than every move. Neither goes into
the flow.

Detailed route
--------------

The detailed route of ``6_groute.odb`` ran with the flow of commit 3ef48c2
(``route.tcl`` with ``ROUTE_STEP=detailed``, ``ROUTE_END_ITER=30``) at 12
threads, beside the tile's build (three, then two threads), its sign-off and
a CI run, from 01:04 to 05:27: 4 h 22 min, 33.0 GB at its peak. The CPU time
was 4.9 times the wall time, so 12 threads gave about what 8 gave ``top-15``
(4 h 38 min). Counts after each pass:

=====  ==========  =====  ==========  =====  ==========  =====  ==========
pass   violations  pass   violations  pass   violations  pass   violations
=====  ==========  =====  ==========  =====  ==========  =====  ==========
0      38,625      8      502         16     47          24     3
1      11,950      9      452         17     563         25     7
2      10,539      10     250         18     31          26     4
3      2,841       11     183         19     29          27     4
4      1,575       12     168         20     25          28     2
5      1,061       13     86          21     25          29     2
6      786         14     59          22     7           30     2
7      660         15     48          23     3
=====  ==========  =====  ==========  =====  ==========  =====  ==========

The route follows ``top-15``'s closely (38,448, 11,960, 10,705 after the
first three passes), and ends with 2 violations, both metal spacing on M3
between a signal and a supply strap in the west pin channel:

::

   violation type: Metal Spacing
           srcs: net:_009541_ net:VDD
           bbox = (315.0570, 21.8530) - (315.0720, 21.8870) on Layer M3
   violation type: Metal Spacing
           srcs: net:VSS net:net6582
           bbox = (316.9260, 25.3630) - (316.9350, 25.3970) on Layer M3

The spot where the two value memories meet, which held most of
``top-15``'s last violations, holds none at the end. No keep-out was added
there; the top was routed as placed.

Routed timing and the ECO stage
-------------------------------

The post-route stages ran from 05:33 with the flow of commit 3fea60f, on
``tile-10``'s views (``build/attn_tile`` pointing at ``tile-10``), each in a
session of its own: extraction, ``clock_slew.tcl`` at TT, ``port_skew.tcl``
at SS, and the ECO stage at 12 threads.

::

   clock slew: 12 clock pins over 55.0 ps at TT, listed in build/attn_top_17/7_route_clock_slew.txt
   port skew: mean arrival 482.5 ps at SS over 10866 registers of clk; 0 of 426 port registers earlier by over 35.0 ps, 0 moves listed in build/attn_top_17/7_route_port_skew.txt

Unlike ``top-15``, whose ``out_data`` registers sat up to 57 ps early on the
same script's reading, this tree clocks no port register over 35 ps early.
The 12 slow clock pins are registers of the divider (``u_array.u_divider``
``sign`` and ``quotient``), each now behind its own ``BUFx4``.

Timed on the extracted wires with those 12 buffers, before repair:

::

   8_eco_before: setup_slow_ps -72.1
   8_eco_before: tns_ps -3946.2
   8_eco_before: hold_slow_ps -9.4
   8_eco_before: hold_fast_ps -28.8
   eco: 355 slew and 0 capacitance violations, setup miss 1, hold miss 1

The global route's estimate was +2.1 ps, so the routed wires again cost
about 75 ps, as in ``top-15`` (+10.0 to -80.2 ps); the worst endpoint moved
from the output clock gate's enable to ``u_array.u_prob.u_exp_argument``'s
product register. The stage's repair, on the locked placement:
``repair_design`` inserted 87 buffers and resized 19 cells; ``repair_timing``
started at -114.8 ps with its 10 ps margin and ended with no violating
endpoint (81 cells resized, mostly to SLVT, 6 cloned); ``repair_hold``
found 762 endpoints, inserted 8 buffers and stopped at -16.1 ps
(RSZ-0064, ``u_input.u_decode.pin_data[216]``, an ``in_data`` input
register). It changed 1,509 nets, of which 828 had wires to rip up. The
detailed route then read 10,533 violations after its first pass, from 2;
its later passes are in its log, ``build/attn_top_17/logs/8_eco.log``.
