tile-16: the tile built again at eight threads
==============================================

``tile-16`` is ``make tile-views THREADS=8`` in a fresh clone of 66b58cb
on a new machine (the build folder of ``tile-15`` was lost with the
previous one), from 21:55 to 23:30, with the top's synthesis beside it.
The Makefile's default is four threads; the router runs at eight either
way.

The tile is ``tile-12`` to ``tile-15`` again, figure for figure: 24,632
cells at the tree with +7.2 ps of setup at SS, +2.0 ps routed, and after
finish +10.2 ps of setup at SS (extracted), +9.8 ps of hold at FF, 24,995
cells, 3,665.1 um2 (``9_final_figures.txt``). The placer, the tree and the
repairs gave the same result at eight threads as at four.

Sign-off
--------

``signoff run signoff/attn_tile.toml -j 4`` from the working copy at
66b58cb on this build, with its own ``--out``, beside the top's placement
and tree (13 min 18 s):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 105 s
   PASS  clocks       10 of 10 items passed, 564 s
   PASS  ir           2 of 2 items passed, 601 s
   PASS  drc          3 of 3 items passed, 767 s
   PASS  mutants      2 of 2 items passed, 798 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every one of the 27 checks passed; the figures (setup +12.4 ps at SS, hold
+9.0 ps at FF) equal those recorded from ``tile-12``, so ``record`` passes
and nothing new was recorded.

``make timing-model-tile`` on these views: PASS at both corners, every arc
0.000 ps from the routed layout's own figure.
