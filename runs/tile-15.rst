tile-15: the tile of make signoff on a new machine, the same as tile-12
=======================================================================

The build folder was lost with the machine. The tile was built in a fresh
clone of 9fdfff4 by ``make -j2 tile-final top-synth`` and then the rest of
``make signoff``, at the Makefile's four threads and eight router threads.
No tile input changed in content since ``tile-14``.

The tile is ``tile-12`` again, figure for figure:

=========================  ==========  ==========
point                      tile-14     tile-15
=========================  ==========  ==========
cells at the tree          24,632      24,632
setup at the tree (ps)     +7.2        +7.2
setup, routed (ps)         n/a         +2.0
setup, ECO stage (ps)      +9.4        +9.4
hold FF, ECO stage (ps)    +9.8        +9.8
cells, final               24,995      24,995
setup, final (ps)          +10.2       +10.2
=========================  ==========  ==========

This machine is about twice as fast: 59 minutes from the RTL to the GDS
(14:56 to 15:55), the detailed route 28 minutes (2 h 55 min of CPU time,
14.8 GB at peak) and the ECO stage 15, against two hours, 66 and 31 minutes
in ``tile-14``.

Sign-off
--------

``signoff run signoff/attn_tile.toml -j 4`` from the working copy at
9fdfff4 on this build, with its own ``--out``, beside the top's tree and
global route (16 min 20 s):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 184 s
   PASS  clocks       10 of 10 items passed, 759 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  drc          3 of 3 items passed, 951 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures (setup +12.4 ps at SS, hold +9.0 ps at FF, 24,995 cells,
3,665.1 um2) equal those recorded from ``tile-12``, so ``record`` passes
and nothing new was recorded. A run from the clone's own folder, where the
locked limits' source cannot be seen, passed the same 26 checks with
``lock`` not applicable.
