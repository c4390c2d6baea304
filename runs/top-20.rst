top-20: the top of 628b1b5 by make signoff, from a clean clone
================================================================

``top-20`` is the top that ``make signoff`` builds in the clean clone of
record ``tile-12``, on that record's tile (22,892 cells synthesised, 59.832
um wide), at the Makefile's four threads and eight router threads. The
clone was pulled to bf9c90c before the tile's ECO stage ran again (record
``tile-12``); the top's stages all ran at bf9c90c, which differs from
628b1b5 only in the ECO stage's slew margin and the feed points that the
top's grid stage writes again. Nothing was carried over from an earlier
build folder.

Floorplan and synthesis
-----------------------

The top synthesises to 59,726 cells, as ``top-17`` did from the same top
RTL. On the narrower tile the floorplan stage gives:

::

   outline: 8673.5 um2 of top cells, logic column 112.320 um, die 840.672 x 103.680 um (8.11:1)

(``top-17`` to ``top-19c``: 847.584 um, 8.17:1.) ``power_sources.tcl`` wrote
the same feed points as commit 7b08ad5 holds, so ``git status`` in the clone
stayed clean.

Stages to the global route
--------------------------

The top's figures are on the scaled wire estimate (record ``top-19``).

=============================  ========  ==========  =========  =========  =======  ==========
point                          WNS ps    TNS ps      hold SS    hold FF    cells    area um2
=============================  ========  ==========  =========  =========  =======  ==========
tree, before repair            -293.1    -18,723.1   -177.1     -117.3     63,828   10,296.5
after the tree                 -7.2      -15.2       +13.2      +4.2       69,103   10,840.9
global route, before repair    -23.1     -1,445.4    -26.2      -20.8      69,103   10,840.9
global route, repaired         +3.2      0.0         -8.4       -9.5       69,623   10,907.6
after the repair step          +10.0     0.0         -8.4       -9.5       69,637   10,910.7
``top-19c``, repair step       +10.5     0.0         n/a        -9.4       69,523   10,910
=============================  ========  ==========  =========  =========  =======  ==========

The tree stage moved 8 branch buffers to the middle of their leaf buffers,
``clkbuf_5_21_0_clk_regs`` by 118.6 um and ``clkbuf_5_0_0_clk_regs`` by
93.8 um among them. The global route ended without overflow (1,024,578 um
of wire; usage 40.5% on M4, 35.5% on M3, 29.5% on M6). Placement took 27
minutes, the tree 4, the global route and its repair step 32.

Detailed route
--------------

The detailed route started at 02:02 at eight router threads, with nothing
else large on the machine (a CI run and the images beside it at first):

=========  ==========  ==========  ==========
pass       top-18      top-19c     top-20
=========  ==========  ==========  ==========
0          35,557      39,401      41,191
1          9,942       10,740      10,707
3          1,812       2,945       2,051
5          614         2,054       584
=========  ==========  ==========  ==========

Pass 0 took 38 minutes, passes 1 and 2 about half an hour each, at up to
32.4 GB. The router's report after pass 5 places the violations in two
spots: x 314 to 365 um, y 20 to 58 um, where the west pin channel meets
the memory group (M2 to M4 and M6 above all, 343 of those read), and
x 585 to 588 um, y 4.5 to 6.8 um, at the foot of the east memory group
beside the clock trunk (110). Over the die they are end-of-line keep-out
(210), shorts (158) and metal spacing (110) above all.

The route went on:

::

   41191 10707 8958 2051 923 584 488 409 368 324 206 74 70 66 54 54 24 24 23 23 23 17 17

After pass 15 the 54 violations left lay at x 315 to 340 um, y 20 to 45 um
(shorts on M6 at x 330 um above all); the east spot had cleared. At 06:07,
after pass 22 (4 h 5 min), 17 were left and pass 23 was running; the record
ends there, since the working session ended. ``make signoff`` goes on from
the route to the extraction, the ECO stage, finish, views and the checks;
none of those had run for the top when this record was written.
