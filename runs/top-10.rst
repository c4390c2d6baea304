top-10: pin channels kept free, one tie a constant load, the top grid rebuilt
=============================================================================

The top of the B8 netlist (the synthesis of ``top-09``, same file) was laid
out again in ``build/attn_top`` from the floorplan on, with the flow of
commit 2d70c8b: blockages 6 um wide beside each memory's halo in the pin
channels with the rows under them cut (review row B9), a tie cell of its own
for each constant load, sink clusters of at most 25 um, and a rebuilt grid.
The floorplan, grid and placement stages ran on four threads, the global
route's on eight.

Floorplan and grid
------------------

::

   floorplan: pin channel kept free from 293.746 to 299.746 um
   floorplan: pin channel kept free from 315.840 to 321.840 um
   floorplan: pin channel kept free from 505.858 to 511.858 um
   floorplan: pin channel kept free from 527.952 to 533.952 um
   [INFO TAP-0005] Inserted 1026 tapcells.

The die is unchanged, 827.712 x 103.68 um. The first floorplan kept the rows
under the blockages, and ``tapcell``, which ignores placement blockages, put
1,761 well taps and end caps there; the legaliser's check then stopped the
placement stage (``DPL-0033``). The floorplan now cuts those rows.

The grid placed first (M7 straps 1.088 um wide, M8 and M9 pairs 0.4 um
apart) broke the kit's M7.W.2 and M8.S.8/M9.S.8 rules (review rows B14 and
B15). Placement and the tree read no supply shape above M2, so the grid of
commit 86b6f51 was rebuilt on the placed database by a one-off script
(``pdngen -ripup``, then ``flow/attn_top/pdn.tcl`` and ``pdngen``), and the
tree stage was run again on it. Its figures equalled those of the tree
built on the first grid to the tenth of a picosecond (setup -5.2 ps, hold
+6.1 ps, 73,725 cells). The grid stage was run again as committed, and the
feed points were written from it: 29 VDD and 28 VSS bumps.

Placement
---------

``repair_tie_fanout`` gave each constant load its own tie:

::

   [INFO RSZ-0042] Inserted 2 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 174 tie TIELOx1_ASAP7_75t_L instances.

Setup repair at placement stopped at -109.2 ps (``RSZ-0062``), against
-21.1 ps in ``top-09``; the placed report reads -105.9 ps with ideal clocks.
The worst paths end at ``u_output.drain_ready`` (the useful-skew register of
the ECO stage), in the divider, and at the skid buffer's head registers,
whose read multiplexer stood in the west pin channel. ``check_floorplan.py``
passes on the placed database.

Clock tree
----------

Setup -5.2 ps at SS and hold +6.1 ps at FF after the stage's repair, with
9,138 hold buffers (``top-09``: -74.8 ps, +4.1 ps, 9,881).

Where the channel's cells went
------------------------------

Cell density in the west pin channel (x 292 to 324 um, y 10 to 90 um, after
the tree): the middle 16 um stands at 75 to 103%; in ``top-09`` the cells
spread over x 296 to 320 um at 65 to 103%. The channel holds about 1,350 um2 of cells
against 2,032 um2. The rest went down into the spine under the memory
groups (y below 6.48 um), where the buses to tiles w0 and e0 run:

========================  ==================  ==================
spine, x in um            ``top-09``          ``top-10``
========================  ==================  ==================
220 to 240 (under w0)     3 to 65%            61 to 64%
280 to 350 (west group)   0 to 44%            66 to 92%
480 to 560 (east group)   0 to 71%            53 to 83%
========================  ==================  ==================

Global route
------------

The global route needed far more congestion iterations than ``top-09``'s
12. Diagnostic global routes of the tree's database, ten iterations each,
four threads, put the remaining overflow in the gaps between tile 0 and
the memory groups (x 251 to 256 um and 571 to 575 um, y 0 to 9 um) and at
the die's edges, and showed that the grid is not the cause:

=======================================  ==================
grid on the same placement               overflow after 10
=======================================  ==================
as committed (86b6f51)                   411
without the tiles' own M6 straps         401
``top-09``'s grid                        371
=======================================  ==================

The stage's own global route (100 congestion iterations, eight threads)
stopped after 86 of them, 75 minutes in:

::

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A second global route of the same database, started beside it in
``build/attn_top_10b`` with 30 iterations and ``-allow_congestion``
(``GRT_ARGS``), kept 249 overflows, most of them on M5 and M7 in the two
gaps:

::

   M5              820312        220665           26.90%             0 /  8 / 117
   M7             1811470         86285            4.76%             0 /  6 / 61
   Total          6219161       1637059           26.32%             7 / 17 / 249

On its parasitics, before repair, setup read -321.3 ps and hold
-129.1 ps, against -193.1 ps and -51.3 ps in ``top-09``: the detours cost
timing as well.

Trial with 3 um kept free (top-10c)
-----------------------------------

The floorplan takes ``PIN_CHANNEL_FREE`` for a trial width without changing
the outline. With 3 um beside each pin edge (``build/attn_top_10c``, same
commit), placement repair stopped at -41.4 ps, and the tree stage read
-74.2 ps setup and +4.9 ps hold with 12,159 hold buffers. The ten-iteration
diagnostic global route kept 232 overflows, against 411 with 6 um. The
spine under the west memory group stood at 17 to 95% (x 270 to 350 um).

Global route of top-10c
-----------------------

With the stage's own settings (100 iterations, eight threads) the global
route of ``top-10c`` converged after 18 congestion iterations:

::

   Total          6206455       1560231           25.14%             0 /  0 /  0
   6_groute_before_repair: setup_slow_ps -118.5
   6_groute_before_repair: hold_fast_ps -139.4

Setup before repair is better than ``top-09``'s -193.1 ps, hold worse than
its -51.3 ps. The flow's default is now 3 um (``pin_channel_free``), which
reproduces this floorplan.

Sign-off's ir check on the rebuilt grid
---------------------------------------

The grid of 86b6f51 was rebuilt on a copy of ``top-09``'s final database
(``pdngen -ripup``, then ``flow/attn_top/pdn.tcl``), and sign-off's ir
check was run alone on it with a copy of the configuration that names that
database (``signoff run ... --only ir``):

::

   PASS  ir           2 of 2 items passed, 362 s
   drop/VDD  1.9106 % (at most 2), 13.4 mV at u_scale_ping.u_macro (362.179, 81.024)
   drop/VSS  1.7963 % (at most 2), 12.6 mV at u_scale_pong.u_macro (465.427, 81.024)

The signal wires of that copy were not checked against the new straps; the
figure speaks only for the grid. The margin is small, and the scale
memories' connection is where more is to be had.

The channel and spine of ``top-10c`` after the tree: the west channel's
middle 22 um stands at 75 to 105% cell density (x 296 to 318 um), the
spine under the west memory group at 17 to 95%.

Before repair at global route, hold at FF read -139.4 ps. The worst paths
end at the output registers ``u_output.out_data``, whose clock arrives at
440.0 ps against 258.2 ps at the launching word registers. On the tree's
own estimate the same path met hold by 10.2 ps, with the clock at 286.1 ps
and 248.1 ps. The output registers' gated branch (``u_output.out_clock``,
128 sinks) thus comes about 150 ps later on the global route's wires,
although the global route gives the worst 5% of nets precedence. The
stage's first repair left setup at -80.7 ps (``u_output.drain_ready``,
which the ECO stage's useful skew serves) and hold at -102.3 ps:

::

   [INFO RSZ-0046] Found 2212 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -139.410 | -25077.678 | u_output.out_data[29]$_DFF_P_/D
   final |       0 |       1 |            0 |    +0.4% | -102.286 | -872.962 | u_output.out_data[29]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair cannot mend a register whose clock comes 150 ps late without
breaking setup, so the branch itself has to come early again. The stage's
second repair pass and the detailed route of ``top-10c`` did not finish.

Where the output registers' clock went (top-10d)
------------------------------------------------

``scripts/clock_delta.tcl`` was run on ``top-10c``'s tree database with the
stage's global-route settings, and the routed length of every clock net was
set against its pins' span. The ten registers that came over 100 ps late
(``u_output.out_data[16..29]``, 155.0 ps at most) share one leaf net, and
the net above it in the main tree is long as well:

::

   net                                    span um   routed um   M2     M3     M4     M5     M6
   clknet_4_5__leaf_u_output.out_clock    71        245.1       27.4   153.3  43.9   16.5   2.3
   clknet_2_3__leaf_clk                   62        160.2       0      0      29.1   94.6   35.3

The leaf ran 180 um on M2 and M3, below the clock's layers, in the crowded
rows south of the logic column. The same diagnostic with the router's
resistance-aware mode (``global_route -resistance_aware``, beside
``-critical_nets_percentage 5``) routed those nets in 91.2 um and 66.1 um,
mostly on M6, and no register came more than 22.2 ps late:

::

   base:  clock_delta: 11109 registers; later by over 100 ps 10, 50 to 100 ps 512, 20 to 50 ps 2141, less 8446
          clock_delta: worst setup -118.5 ps, worst hold -139.4 ps on the global route
   resistance-aware:
          clock_delta: 11109 registers; later by over 100 ps 0, 50 to 100 ps 0, 20 to 50 ps 32, less 11077
          clock_delta: worst setup -47.6 ps, worst hold -34.7 ps on the global route

That route also converged without overflow, with 0.4% less wire (1,040,073
against 1,044,540 um). A third trial with the clock on M5 to M7 only was
stopped unfinished once the second had answered. The top's global route now
uses the mode (6f858a3); ``top-10d`` is ``top-10c``'s tree routed with it.

Global route of top-10d
-----------------------

The stage ran with the resistance-aware mode on ``top-10c``'s tree database
(``build/attn_top_10c``, commit 6f858a3, four threads). The route converged
without overflow after 18 congestion iterations, as in the diagnostic. Its
figures at each point of the stage:

====================================  ========  ========  =========  =========
point                                 WNS ps    TNS ps    hold FF    hold SS
====================================  ========  ========  =========  =========
before repair                         -47.6     -1,012.7  -28.4      -34.7
first setup repair (repair's view)    -48.5     n/a       n/a        n/a
hold repair (repair's view)           n/a       n/a       +9.7       n/a
second setup repair (repair's view)   -87.5     n/a       n/a        n/a
saved route                           -209.6    -880.8    -12.0      +8.8
repair step (0dda236)                 -73.1     -91.9     -14.9      +8.8
====================================  ========  ========  =========  =========

Hold repair needed only 10 buffers (558 endpoints, -34.7 ps at the scan
inputs of the input decoder), against 12,159 hold buffers that the tree
stage had already put in. The second setup repair stopped at -87.5 ps, and
the route that the stage then saved read -209.6 ps: the last legalisation
and incremental route came after the last repair, and the worst paths ran
from ``u_array.west_key[160]`` through its inverter ``_081310_``
(INVx1, in the spine at x 251.6 um) to tile w0's ``key_in[160]`` at its east
edge, 39 um away. That route ran 257.1 um (140.8 um of it on M7) and
loaded the inverter with 40.2 fF (577.7 ps slew):

::

   423.6  423.6   clock network delay (propagated)
   277.2  700.8 ^ u_array.west_key[160]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   654.3 1355.1 v _081310_/Y (INVx1_ASAP7_75t_R)
    81.3 1436.4 v u_tile_w0/key_in[160] (attn_tile)
                -209.6   slack (VIOLATED)

A repair pass on the saved database, in a session of its own, with
``repair_design``, ``repair_timing -setup`` and legalisation between
``global_route -start_incremental`` and ``-end_incremental`` (so that
repair times each changed net on its new route) took the worst slack to
-73.1 ps at ``u_output.drain_ready`` (the ECO stage's useful skew) and TNS
to -91.9 ps; ``repair_design`` added 139 buffers on 96 nets and resized 68
cells, and setup repair resized 95 and added two. The flow now runs this pass as the route's repair step
(``ROUTE_STEP=repair``, log ``6_grepair.log``); ``top-10d``'s
``6_groute.odb`` is its output, and the stage's own saved route is kept as
``6_groute_raw.odb``. Hold at FF stands at -14.9 ps for the ECO stage.

Detailed route of top-10d, stopped
----------------------------------

The detailed route of ``top-10d``'s repaired global route (eight threads)
kept more violations after its first pass than ``top-09``'s (67,154):

::

   [INFO DRT-0199]   Number of violations = 83086.
   [INFO DRT-0267] cpu time = 04:09:47, elapsed time = 00:32:32, memory = 27943.56 (MB), peak = 29550.37 (MB)
       Completing 40% with 75188 violations.          (iteration 1)

Nearly every layer and kind is involved (M4 end-of-line keep-out 11,339,
M3 metal spacing 5,145, shorts 4,477 on M2 and 4,841 on M4). The run was
stopped in its second pass, 1 hour 5 minutes in. The placed cells of the
saved global route show why the channels do not route: the west pin channel
(x 291.6 to 324.0 um) held 1,993 um2 of cells, 90 to 97% in its 10 um bins
with about 2,000 pins each, among them 5,374 hold buffers (392 um2) and the
input skid buffer (389 um2). Of the hold buffers' loads there, 1,214 are
scan inputs, 336 data inputs of registers and 144 the memories' write data.
The clock tree adds to it: the level-1 buffer of the input's query clock
(``clkbuf_1_0__f_u_input.query_clk``) stands at x 379.6 um, in the logic
column, while its 13 loads lie in the channel and the spine (x 301 to 364
um), and a leaf below it takes 139.7 ps at FF; the two query registers at
its ends are 150 ps apart, which hold repair then made up with eleven
``BUFx2`` on one scan input. Runs ``top-11`` (delay cells for hold) and
``top-12`` (a density cap over the channels) follow from this.
