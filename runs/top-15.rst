top-15: the current flow to the global route
============================================

The flow of commit 7efc185 (38.9 um pin channels with the memory group's
width corrected, delay cells for hold, the resistance-aware global route
and its repair step with ``global_connect``) from the floorplan on, in
``build/attn_top_15``, four threads for every stage:

::

   outline: 8666.3 um2 of top cells, logic column 112.320 um, die 840.672 x 103.680 um (8.11:1)

==================  ========  ========  =========  =========  =======
point               WNS ps    TNS ps    hold FF    hold SS    cells
==================  ========  ========  =========  =========  =======
after the tree      -12.7     -50.7     +3.2       +11.8      68,365
global route        -31.8 b   -1,244 b  -13.9 b    -6.5 b     68,365
saved route         -31.7     -130.5    -4.4       -2.7       68,862
repair step         +10.0     0.0       -4.4       -2.7       68,890
==================  ========  ========  =========  =========  =======

The global route converged without overflow after 13 congestion iterations
(23.72% of resources). Setup is met after the repair step; hold at FF
(-4.4 ps) is left for the ECO stage. The west channel held 1,956 um2 of
cells, and its 10 um bin at x 310 to 320, y 20 to 30 um stood at 98.8%.

Hold and the top's setup moves in the repair step (review rows B22, B23)
------------------------------------------------------------------------

The repair step was run again on the same ``6_groute_raw.odb`` in a session
of its own, with ``repair_timing -setup`` given the top's
``setup_repair_moves`` and ``repair_hold`` after it, both between the start
and end of the incremental route (``build/attn_top_15/6_groute_b22.odb``,
log ``6_grepair_b22.log``; the script is not in the flow):

::

   [INFO RSZ-0046] Found 149 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 149 hold buffers.
   6_groute_b22: setup_slow_ps -6.5
   6_groute_b22: tns_ps -6.5
   6_groute_b22: hold_slow_ps 13.3
   6_groute_b22: hold_fast_ps 9.4

Hold is met at both corners, and setup misses by 6.5 ps at one endpoint,
against +10.0 ps and -4.4 ps with the flow's step. Which of the two changes
cost the setup was not separated.

Detailed route
--------------

The detailed route of ``6_groute.odb`` ran as the flow's route stage on eight
threads, with ``ROUTE_END_ITER=30`` so that the stage writes its database
within the time at hand. A first attempt was killed by the kernel's
out-of-memory killer 46 minutes in, at 31 GB, with a tile's detailed route
beside it; the second ran alone among the large jobs. The router's own
counts after each pass, with the pass times:

=====  ==========  ========  =====  ==========  ========
pass   violations  minutes   pass   violations  minutes
=====  ==========  ========  =====  ==========  ========
0      38,448      24        8      662         7
1      11,960      33        9      439         10
2      10,705      26        10     264         9
3      3,089       18        11     163         6
4      1,804       9         12     137         6
5      1,308       6         13     93          11
6      880         5         14     80          10
7      732         5         15     80          9
=====  ==========  ========  =====  ==========  ========

``top-13`` had 41,470, 15,743 and 13,930 after its first three passes. The
router's peak was 32.0 GB. After pass 15, 72 of the 80 violations lay in
the west pin channel and 63 in one spot of about 3 by 3 um, at x 318.8 to
321.5 um and y 52.9 to 55.6 um, where the two value memories meet
(``u_kv_v_lo_pong`` ends at y 53.28 um and ``u_kv_v_lo_ping`` starts at
54.00 um). The spot holds the skid buffer's clock gate nets
(``clknet_0_u_input.u_skid.head_clk`` and ``entry_clk[0]`` to ``[3]``), the
memories' read data and a cluster of AND2 and AO21 cells of the input block
at y 54 to 57 um:

::

   Short                  M3 (318.89,53.28) net:u_array.value_lo_rd_data\[273\] net:clknet_0_u_input.u_skid.head_clk
   Metal Spacing          M4 (320.03,53.06) net:clknet_leaf_24_clk_regs net:clknet_0_u_input.u_skid.entry_clk\[0\]
   Lef58EolKeepOut        M5 (319.78,54.32) net:_009474_ net:net1833

The route ran all 31 passes (0 to 30) in 4 h 38 min and ended with 6
violations, all metal spacing on M3 and M2, 4 of them in the same spot:

=====  ==========  =====  ==========  =====  ==========
pass   violations  pass   violations  pass   violations
=====  ==========  =====  ==========  =====  ==========
16     28          21     9           26     7
17     28          22     7           27     6
18     16          23     7           28     6
19     15          24     7           29     6
20     15          25     7           30     6
=====  ==========  =====  ==========  =====  ==========

::

   Metal Spacing  srcs: net:kv_wr_data\[125\] net:clknet_0_u_input.u_skid.head_clk
                  bbox = (318.9780, 53.2260) - (318.9960, 53.2530) on Layer M3
   Metal Spacing  srcs: inst:u_kv_v_lo_pong.u_macro net:u_array.value_lo_rd_data\[424\]
                  bbox = (330.8990, 36.1260) - (330.9120, 36.1440) on Layer M2

Pass 16 took 25 minutes, the later ones 1 to 14.

Routed timing and the ECO stage
-------------------------------

Timed on its extracted wires, the routed top is far from the global route's
estimate (setup +10.0 ps, hold at FF -4.4 ps):

::

   worst slack max -80.24
   tns max -896.32
   u_output.u_out_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 1109.31 1189.55  -80.24 (VIOLATED)
   u_output.drain_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1364.15 1412.57  -48.42 (VIOLATED)

The worst path runs from ``u_output.read_slot[3]``, whose clock pin slews
81 ps at SS at the end of a 20-load leaf net, through two fanout buffers
(84 ps of slew at 32 loads) and an AO21x2 that drives 27 fF with 162 ps of
slew, to the enable of the output clock gate. ``clock_slew.tcl`` listed 30
registers over 55 ps at TT, up to 118.7 ps (``u_input.query_data[5]``), most
of them output registers ``u_output.out_data``. The ECO stage buffered those
30 clock pins and then read, before its repair, setup -103.5 ps (TNS
-951.0 ps), hold at FF -17.9 ps and 307 slew violations. With every placed
cell held, its repair reached:

::

   [INFO RSZ-0038] Inserted 88 buffers in 84 nets.
       final |       0 |      91 |        0 |      3 |     9 |    +0.0% |  -19.271 |      -56.7 |      -19.3 |      1 | u_output.u_out_gate.u_cell/ENA
   [INFO RSZ-0032] Inserted 325 hold buffers.
   eco: 1039 nets changed, wires of 593 nets ripped up

Setup is left at -19.3 ps at the output clock gate's enable, and hold is met
on the ECO's view. The new nets are timed without parasitics in that session
(EST-0027), so these figures are estimates until the stage's own extraction.
The ECO's detailed route of the 593 nets had 4,359 violations at half of
its first pass, and then stopped the stage:

::

   [ERROR DRT-1231] Pin u_output.g_slot\[7\].g_lane\[4\].word\[1\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 129 DRT-1231

The pin's net was not among those the ECO had changed. The stage now rips up
the net of such a pin and routes again (commit f7c805e). Its second run was
stopped in its first routing pass, before it reached that point, so the
retry has not run; the router's 30 GB beside a sign-off run had used up the
machine's memory.

Finished without the ECO stage
------------------------------

So that the whole top gets a sign-off run on this layout, the routed
database was also finished without the ECO stage (``FINISH_FROM=7_route``,
folder ``build/attn_top_15r``), streamed and given its views:

::

   finish: 62 drivers of slew violators swapped to SLVT
   finish: 64 slew violations left on the ECO's parasitics
   9_final: setup_slow_ps -80.2
   9_final: tns_ps -895.8
   9_final: hold_slow_ps -0.5
   9_final: hold_fast_ps -17.9
   9_final: utilization_pct 74.1

Sign-off of the layout finished without the ECO stage
-----------------------------------------------------

``signoff run signoff/attn_top.toml -D layout=build/attn_top_15r -j 4`` ran
in full. The machine's memory ran out while the ECO's router ran beside it,
and the kernel killed the timing sessions of sdc, exceptions, constrained
and clocks, the routing check's rule session and the ir check's VDD session
(``openroad exited with -9``), so those checks were run again alone with
their own output folder. The whole run ended ``SIGNOFF FAIL attn_top`` with 17 checks passed.
Counting the checks run again, the layout passes 23 checks and leaves rtl,
routing, lvs, slack, clocks, electrical and record open:

==============  ======================================================================
check           result
==============  ======================================================================
equiv           passes; sign-off asks for the pending row to be removed
rtl             4,994 of 10,984 registers differ, from a netlist synthesised before
                the array mapping
slack           setup -80.2 ps at SS (69 endpoints), hold -17.9 ps at FF (35)
electrical      64 pins over 320 ps of slew at SS (394 ps at most), 4 at TT
lvs             8 shorts, each joining four adjacent key bits (``east_key`` and
                ``west_key`` [448..451], [704..707], [1000..1003] and 2 more)
ir              passes (run alone): static drop 1.68% on VDD and 1.91% on VSS
                in the tool's log, the first whole result with the rebuilt grid
routing         4 metal spacing violations (run alone), of the router's 6
drc             passes: the kit's deck finds nothing in the GDS
clocks          clock pin slew up to 118.7 ps at TT at 22 pins; port skew 55.2 ps
                at SS at 85 of 426 port registers, the ``u_output.out_data``
                registers clocked up to 55 ps before the mean (run alone)
sdc             passes (run alone), as do exceptions and constrained
levels, goals   pass
mutants         passes
gatesim, bench  pass
others          lock, size, design, placement, structure, grid, crossings,
                coverage, power, macros, parasitics and corners pass
==============  ======================================================================

The project's own scripts on the same layout: the scan shift passes through
all 9 chains (4,815 bits compared on the ring chain, none wrong), the center
third's routing passes at 56.9% of M6's free tracks at most, and the
floorplan check fails the 8.11:1 outline and the ring chain's missing
``scan_en`` gate (the top is stitched by the flow of 7efc185). Flat timing
fails: setup -80.2 ps in func at SS, hold -9.0 ps at SS and -17.9 ps at FF in
both modes, and 6 tile tie-cell drivers without parasitics in every run,
while every tile boundary meets setup and hold.
