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
