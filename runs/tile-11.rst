tile-11: the tile by make signoff from a clean clone
====================================================

``make signoff`` was started at 15:07 in a fresh clone of commit 229ac52,
with its own ``build/`` folder and nothing carried over. It built the tile
from the RTL through synthesis, floorplan, grid, placement, tree, both
routes, the ECO stage, finish, GDS and the three views by 16:05, at the
Makefile's four threads. The make was then stopped in the top's floorplan,
because the top's detailed route could not have run beside ``top-18``'s in
the machine's memory. ``make signoff-tile`` and ``make floorplan-tile`` were
then run in the same clone.

Results
-------

The tile's ``attn_tile.lef`` is byte for byte that of ``tile-10``. The
stages differ from ``tile-10``'s after the tree, since ``tile-10`` ran at
three threads and the global route and its repair depend on the thread
count.

=====================  ==========  ==========
figure                 tile-10     tile-11
=====================  ==========  ==========
cells at cts           25,064      25,064
setup at cts (ps)      +8.7        +8.7
setup, global route    +0.2        +5.9
route passes           7           8
route violations       0           0
setup extracted (ps)   -13.5       -16.4
ECO route violations   0           0
setup final (ps)       +3.9        +0.3
hold final, FF (ps)    +8.4        +8.7
utilization final      65.4%       65.3%
=====================  ==========  ==========

Sign-off, from ``make signoff-tile``:

::

   PASS  slack        30 of 30 items passed, 286 s
   PASS  ir           2 of 2 items passed, 536 s
   PASS  drc          3 of 3 items passed, 620 s
   figures: ... setup_slack_ns=0.000302 hold_slack_ns=0.00874 ...
   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The floorplan check fails one item, the final utilization, as for
``tile-10``:

::

   check_floorplan: attn_tile fails 1 checks

Setup passes with 0.3 ps to spare, against 3.9 ps for ``tile-10``. The top
still uses ``tile-10``'s views. Not run in the clone: the top's stages, its
sign-off, flat timing, the scan shift and the reset simulation.
