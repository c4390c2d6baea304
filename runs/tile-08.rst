tile-08: the ECO stage on tile-07's route, with the router's patches kept
==========================================================================

The ECO and finish stages of commits 7f3fa53 and later ran on the routed
database of ``tile-07`` (``7_route.odb``, md5 64f057d7...), in folders of
their own (``BUILD_DIR=build/attn_tile_08a``, ``08b``, ``08c``), and the
result became ``build/attn_tile``. The tile's RTL, netlist, placement, tree
and route are those of ``tile-07`` (RTL of 8b11e09).

Why the ECO of tile-07 broke the rules
--------------------------------------

The ECO'd layout of ``tile-07`` routed with no violation by the router's own
count, but sign-off's routing check and the kit's deck then found thousands:

::

   fail rules/Min_Area/M2: 7159 ...
   fail rules/Corner_Spacing/M3: 1975 ...
   fail rule/V1.M2.EN.2: 12488 of 'enclosure of V1 by M2 on one side : 5nm'
   note: no wire has a patch: extract_parasitics drops them, so write the
   database and the DEF before it

``eco.tcl`` ran ``extract_parasitics`` on the routed database before its
repair, and again after its detailed route but before ``write_db``. The
extraction removes the router's patches (the small metal it adds for minimum
area and via enclosure) from the block in memory, so the saved layout had
none. The first extraction also explains why ripping up only the changed
nets grew to 811,480 violations in ``tile-07``: every net had lost its
patches, not only the changed ones.

Change: the routed wires are extracted by ``flow/scripts/extract.tcl`` in a
session that never saves (make rule ``7_route.spef``), ``eco.tcl`` reads
that SPEF, saves ``8_eco.odb`` before it extracts, and rips up only the nets
whose pins changed or moved (``ECO_RIPUP=all`` rips up every net).

Runs
----

==========  ==========================================  =============  ==============
folder      ECO                                         droute         result
==========  ==========================================  =============  ==============
08a         changed nets only (348 of 660 changed       5 iterations,  setup +10.8 ps,
            nets had wires)                             18 minutes     hold +9.3 ps
08b         every net ripped up, 6 threads              stopped at     not needed
                                                        iteration 1
08c         as 08a with ``repair_design -slew_margin    5 iterations   setup -42.6 ps,
            10 -cap_margin 10``                                        4 slew pins
==========  ==========================================  =============  ==============

The router's violation counts by iteration in ``08a`` were
4343, 436, 280, 9, 0. ``08c`` inserted wire buffers for the margin, whose new
wires broke setup and slew again, so the margin was not kept.

The last slews
--------------

A first whole sign-off run of ``08a`` (7f3fa53, ``--record``) passed every
check but ``electrical``, with 17 pins over the 320 ps limit at the slow
corner, the worst ``output1207/A`` at 352.8 ps, and ``slack``, which failed
only because its pending row had nothing left under it:

::

   SIGNOFF FAIL attn_tile (not signed off): 24 passed; failed: slack; open: electrical

``finish.tcl`` now swaps the driver of each remaining slew violator to its
SLVT twin, which differs only in the threshold implant, so no wire moves.
On ``08a`` it swapped seven drivers (``_25928_ _25731_ _26055_ _25964_
fanout1823 fanout1789 _28467_``) and left no slew violation on the
extracted final layout; setup and hold stayed at +10.8 ps and +9.3 ps.

==========================  ============  ============  ============
figure                      tile-07       08a ECO       08a final
==========================  ============  ============  ============
setup, slow corner          -30.0 ps      +10.8 ps      +10.8 ps
setup, fast corner          +174.8 ps     +191.5 ps     +191.5 ps
hold, slow corner           +12.7 ps      +17.3 ps      +17.3 ps
hold, fast corner           +1.5 ps       +9.3 ps       +9.3 ps
slew violations             592           17            0
cells                       24,578        24,890        24,890
cell area                   3,608 um2     3,636 um2     3,636 um2
SLVT share                  6.7%          6.9%          6.9%
==========================  ============  ============  ============

The figures are the flow's own, on the extracted wires at each corner.

Whole sign-off run
------------------

After the two pending rows that nothing failed under any more were removed,
``signoff run signoff/attn_tile.toml -j 6 --record`` on the final layout
(views of each corner written one session a corner) ended:

::

   SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

with setup +10.8 ps and hold +8.0 ps by sign-off's own timing, 14,822 timed
endpoints, 10.6 mW, and 36 of the die's 60 windows checked by the kit's DRC
deck (sign-off's default sample). Its figures are the tile's row in
``runs/signoff.csv``.

Whole run on the current RTL
----------------------------

The top's sign-off (run ``top-09``) found the tile's whole run older than
the change to ``rtl/attn_array_control.sv`` (review row B8), which the
tile's configuration also reads. ``signoff run signoff/attn_tile.toml -j 8
--record`` on the same layout at commit 418340a:

::

   SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The recorded figures are unchanged (setup +10.8 ps, hold +8.0 ps, 10.58 mW).
``signoff run signoff/attn_top.toml --only levels`` then passed its level
item for the tile.

The tile accumulator's assertion now arms only after a reset has reached it
(review row B4, commit bf994a7), because it fired in every gate-level run of
the top. A whole run on the same layout at bf994a7 passed again
(``SIGNOFF PASS attn_tile: 26 passed``, rtl and equiv among them).
