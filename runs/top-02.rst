top-02: first placement of the full top
=======================================

The first complete top RTL (commit dddc569) was synthesised with the tile of
``tile-04`` as a macro, floorplanned, given its grid and placed. Setup repair
was left out, after it made no progress in 15 minutes on the first attempt:

::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -376.255 | -54966.2 | -62682.1 | 882 | u_array.u_divider.quotient\[21\]...

Detailed placement then failed on one buffer that ``repair_design`` had put
on a long wire over a tile, more than 100 rows from the nearest free row:

::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire1417
   [ERROR DPL-0036] Detailed placement failed.

Legalisation now allows 1000 sites and 400 rows of displacement, and the
top placed with every check passing.

Result
------

::

   outline: 9453.5 um2 of top cells, logic column 127.440 um, die 841.968 x 103.680 um (8.12:1)
   scan: 10706 flops on clk
   scan: 241 flops on ring_clk
   report: wns_ps -312.4
   report: tns_ps -62051.1
   report: hold_ps -12.0
   report: cells 68350
   report: utilization_pct 83.5
   report: placed attn_top passes its checks
   route_usage: M4 32.0% of the free tracks (39% of the third blocked)
   route_usage: M6 36.4% of the free tracks (6% of the third blocked)
   check_floorplan: FAIL outline 842.0 x 103.7 um, 8.12:1

The top has 64,550 cells of its own after synthesis (60,774 without buffers
and ties), three times the plan's 20,000 and over sign-off's 60,000. The
logic column grew to 127 um to hold them at 60%, so the outline is 8.1:1.
The worst paths all lie inside the BF16 divider, which repair has not yet
touched. The global route of the placed top had no overflow, and the middle
third used at most 36% of its free tracks, on M6.

Not checked
-----------

No clock tree is built, so hold and the port budgets are with ideal clocks.
Setup repair at the top is still open.
