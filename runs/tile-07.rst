tile-07: synthesis buffers removed, routed, and the tile's first whole sign-off run
===================================================================================

The tile of commit 0f920cc was built from synthesis in a folder of its own
(``BUILD_DIR=build/attn_tile_07``) on eight threads while ``tile-06`` was
still in its ECO stage, and then became ``build/attn_tile``. Against
``tile-06`` it removes the synthesis buffers at the floorplan, gives
``prob_out`` a register without reset, and keeps 75% of the period inside
the tile for ``rst_n``.

Placement to detailed route
---------------------------

The floorplan removed 2,293 buffers of synthesis. Setup repair on the legal
placement started at -367.6 ps, since the high-fanout nets had no buffers at
all, and ended at +20.4 ps. Hold repair after the tree inserted 1,448
buffers (1,590 in ``tile-06``). The global route used 50.3% of the tracks
(59.0% in ``tile-06``) for 223,034 um of wire (271,935 um), and detailed
routing cleared every violation in ten iterations and about 40 minutes:

::

   9535 2006 1867 102 20 7 7 1 1 0

==========================  ============  ============  ============  ============
figure                      after tree    global route  detailed      extracted
==========================  ============  ============  ============  ============
setup, slow corner          +7.2 ps       -12.5 ps      -12.5 ps      -30.0 ps
setup, fast corner          +194.6 ps     +175.4 ps     +177.3 ps     +174.8 ps
hold, slow corner           +11.1 ps      +7.3 ps       +9.6 ps       +12.7 ps
hold, fast corner           +8.9 ps       +2.5 ps       +2.5 ps       +1.5 ps
total negative slack        0             -63 ps        -63 ps        -387 ps
cells                       24,496        24,578        24,578        24,578
cell area                   3,594 um2     3,608 um2     3,608 um2     3,608 um2
SLVT share                  6.6%          6.7%          6.7%          6.7%
==========================  ============  ============  ============  ============

The detailed-route column still uses global-route parasitics. Extracted, the
worst path runs from the ``prob`` register into the accumulator's partial
sums, and 592 pins break the 320 ps slew limit, most of them the inputs of
the output port buffers at the edges.

First whole sign-off run, without the ECO
-----------------------------------------

To learn what sign-off would find while the ECO ran, the routed database
was filled and streamed without repair (``attn_tile_07a``), given its views
and run through ``signoff run signoff/attn_tile.toml -j 6`` (13 minutes):

::

   SIGNOFF FAIL attn_tile (not signed off): 9 passed; failed: equiv, rtl,
   crossings, placement, macros, grid, routing, antenna, power, drc, lvs,
   corners, parasitics, clocks; open: gatesim, structure, ir, slack,
   electrical, record

Every check listed as failed failed only on a pending row under which
nothing failed any more. equiv, rtl, crossings, placement, grid,
routing, drc, lvs, corners, parasitics, clocks and power passed their items.
What failed on the layout:

- slack: setup -30.0 ps at the slow corner, 30 of 6,797 endpoints.
- electrical: 592 pins over the slew limit.
- structure: lane 3's constant outputs and unread inputs, which are by
  design and now stand under ``[[allow]]``.
- ir: two columns of feed points lay beyond the tile's last M5 strap, and the
  check stopped on them.
- gatesim: the bench's memory wrapper assertion fires before reset from the
  seed-2 and all-ones starts (review finding B4).

The ECO stage
-------------

The ECO repaired the extracted layout and routed the changed nets again.
With only those nets ripped up, its detailed route grew to 811,480
violations in its first pass and was stopped. With every wire ripped up, the
level routed again from its guides to no violations in eight iterations,
but the placement check then found 14 overlaps: repair had upsized locked
cells in place. The stage now frees resized cells before legalising and was
run again.

The second ECO repaired 592 slew violations into 64, setup from -30.0 to
+10.0 ps and hold to +8.2 ps at the fast corner, and routed the level again
to no violations of the router's own count in eight iterations (38 minutes).
Its whole sign-off run (``signoff run signoff/attn_tile.toml -j 6 --record``)
then gave:

::

   SIGNOFF FAIL attn_tile (not signed off): 22 passed; failed: gatesim,
   routing, drc, electrical, record

gatesim and record failed only on pending rows under which nothing failed:
the qualified memory wrapper assertions of commit 8b11e09 let every
gate-level run pass, and slack, clocks, ir, power, equiv and rtl passed. But
the rerouted layout broke the technology LEF's rules where the first route
had not (``routing``: 7,159 M2 minimum areas, 1,975 M3 corner spacings and
more) and the kit's deck (``drc``: 12,488 V1 enclosures by M2, 1,073 M3 and
218 M2 corner spacings, in the windows it ran), and the first ones it
names lie in the band behind the key pins. The router's pin access after the repair is the first
suspect; it was not examined further. 64 pins still broke the slew limit.

==========================  ==============  ==============
figure                      without ECO     with ECO
==========================  ==============  ==============
setup, slow corner          -30.0 ps        +10.0 ps
hold, fast corner           +1.5 ps         +7.8 ps
slew violations             592 pins        64 pins
routing and DRC             clean           thousands
cells                       24,578          24,890
power                       10.52 mW        10.58 mW
==========================  ==============  ==============

The tile without the ECO stays ``build/attn_tile`` for now, because its
layout is clean, and was run through sign-off once more on commit 8b11e09.

Sign-off of the clean layout on commit 8b11e09
----------------------------------------------

::

   signoff run signoff/attn_tile.toml -j 6 --record
   SIGNOFF FAIL attn_tile (not signed off): 23 passed; failed: gatesim,
   slack, electrical, record

gatesim and record failed only on pending rows under which nothing failed
any more; the rows are now removed, and ``runs/signoff.csv`` holds this
run's figures. drc, lvs, routing, ir, equiv, rtl, crossings, clocks, power
and mutants passed. What is left is setup at -30.0 ps (30 of 6,797
endpoints) and 592 pins over the slew limit, which the ECO stage mends once
its reroute is clean. The sign-off figures: 24,578 cells, 3,608 um2 of cell
area, 10.52 mW at the workload, 187,730 um of wire.

