tile-13: the tile of make signoff on a new machine, the same as tile-12
=======================================================================

The build folders were lost with the machine again, so both levels are
built from the committed files. The tile was built in a fresh clone of
4cf34ec (pulled to ae7556f before its back end, which changed only the
top's settings and the Makefile's order between the tile's views and the
top), with its own ``build/`` folder: ``make tile-abstract`` and then
``make tile-final tile-views``, at the Makefile's four threads and eight
router threads, run by hand so that the top could start early (see
``top-21`` for why that start was thrown away).

The tile is ``tile-12`` again, figure for figure:

=========================  ==========  ==========
point                      tile-12m    tile-13
=========================  ==========  ==========
cells at the tree          24,632      24,632
setup at the tree (ps)     +7.2        +7.2
setup, ECO stage (ps)      +9.4        +9.4
hold FF, ECO stage (ps)    +9.8        +9.8
cells, final               24,995      24,995
setup, final (ps)          +10.2       +10.2
=========================  ==========  ==========

The tile took 80 minutes from the RTL to its views (06:47 to 08:07): its
placement and abstract 3, the tree and global route 10, the detailed route
38, the ECO stage 24, finish, GDS and views 4, while the top's synthesis,
placement and tree ran beside it from 06:51.

Sign-off
--------

``signoff run signoff/attn_tile.toml -j 3`` from the working copy, with its
own ``--out``, while the top's stages ran:

::

   PASS  slack        30 of 30 items passed, 438 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=22892 ... cell_area_um2=3665.1 ... setup_slack_ns=0.012447 hold_slack_ns=0.009021 ...
   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures equal those recorded from ``tile-12`` (setup +12.4 ps, hold
+9.0 ps), so ``record`` passes and nothing new was recorded.
