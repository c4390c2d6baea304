tile-14: the tile of make signoff on a new machine, the same as tile-12
=======================================================================

The build folders were lost with the machine again. The tile was built in
a fresh clone of 19957dc with ``make build/attn_tile/views.done`` at the
Makefile's four threads and eight router threads. The commits that
followed before the top's part of ``make signoff`` changed the ring node,
the configuration receiver, the top's constraints and the top's
floorplan options, none of them a tile input in content: the tile
synthesises only ``attn_pkg.sv``, the ``attn_tile*.sv`` files and
``attn_clock_gate.sv``, and the place stage's new step removes partial
blockages, which the tile has none of. The clone was pulled to 349397d
and the tile's stages marked current with ``make -t`` instead of built
again.

The tile is ``tile-12`` again, figure for figure:

=========================  ==========  ==========
point                      tile-13     tile-14
=========================  ==========  ==========
cells at the tree          24,632      24,632
setup at the tree (ps)     +7.2        +7.2
setup, ECO stage (ps)      +9.4        +9.4
hold FF, ECO stage (ps)    +9.8        +9.8
cells, final               24,995      24,995
setup, final (ps)          +10.2       +10.2
=========================  ==========  ==========

It took two hours from the RTL to its views (21:28 to 23:27), the detailed
route 66 minutes and the ECO stage 31, against 38 and 24 minutes in
``tile-13``, with unit simulations and a trial synthesis on the machine
beside it.

Sign-off
--------

``signoff run signoff/attn_tile.toml -j 3`` from the working copy at
6d98d7c, with its own ``--out``, while the top's stages ran:

::

   PASS  slack        30 of 30 items passed, 493 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 1814 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures (setup +12.4 ps at SS, hold +9.0 ps at FF, 24,995 cells,
3,665.1 um2, IR 0.14%) equal those recorded from ``tile-12``, so
``record`` passes and nothing new was recorded.
