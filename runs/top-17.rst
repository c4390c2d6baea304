top-17: the top on tile-09, with its arrays mapped to flops
===========================================================

The flow of commit 54e8b3d, up to the global route and its repair step, on
four threads: the top synthesised with its register arrays mapped to flops
(record ``top-16``) and placed around ``tile-09``, whose chains end on their
``scan_en`` gates and which is 0.864 um wider than ``tile-08``. The tile's
views were those of ``tile-09``'s own build, so the tile was not built again.

::

   outline: 8673.5 um2 of top cells, logic column 112.320 um, die 847.584 x 103.680 um (8.17:1)

==================  ========  ==========  =========  =========  =======
point               WNS ps    TNS ps      hold FF    hold SS    cells
==================  ========  ==========  =========  =========  =======
placed              -23.7     -274.9      -6.4       n/a        62,075
after the tree      -42.7     -44.2       +4.9       +11.6      69,348
global route        -25.1 b   -1,113.2 b  -3.5 b     -1.9 b     69,348
saved route         -68.3     -634.1      -10.9      -5.0       69,746
repair step         +2.1      0.0         -10.9      -5.0       69,785
==================  ========  ==========  =========  =========  =======

The tree took 5,146 hold buffers. The global route converged without
overflow after 22 congestion iterations, with 24.26% of the resources used
(M4 the fullest at 41.0%). Setup is met after the repair step, and hold at FF
(-10.9 ps, ``u_input.u_decode.pin_data[18]`` to ``u_array.west_key[33]``) is
left for the ECO stage, as in ``top-15``.

The die is 6.9 um wider than ``top-15``'s, from the wider tile, and its
8.17:1 outline fails the floorplan check's 8.0:1 (review row B19, pending).
``top-17`` is not routed in detail. It is the first top whose database
follows the current flow, and it is kept in ``build/attn_top_17`` (with
``tile-09`` in ``build/attn_tile_09``).

Hold and the top's moves in the repair step (review rows B22, B23)
------------------------------------------------------------------

The repair step was run twice more on the same ``6_groute_raw.odb``, each in
a session of its own with the step's commands and one change (scripts not in
the flow; logs ``6_grepair_b22h.log`` and ``6_grepair_b23m.log``):

=====================================  ========  ==========  =========  =========
repair step                            WNS ps    TNS ps      hold FF    hold SS
=====================================  ========  ==========  =========  =========
the flow's                             +2.1      0.0         -10.9      -5.0
with ``repair_hold`` after setup       -31.6     -852.8      +0.9       +9.5
with the top's ``setup_repair_moves``  -10.4     -41.1       -10.9      -5.0
=====================================  ========  ==========  =========  =========

Hold repair found 242 endpoints and inserted 16 cells, and setup came out
34 ps worse after the legaliser and the end of the incremental route. The
top's restricted moves repaired setup less than every move. Neither goes into
the flow.
