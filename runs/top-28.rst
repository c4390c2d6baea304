top-28: the top of the configuration mends laid out to its final database
=========================================================================

``top-28`` is the top of the current RTL and constraints built in a fresh
clone of 11d07d8 on a new machine, its flow that of c55853b. The clone's
``make tile-views THREADS=8`` built the tile from 02:38 to 03:34; it is
``tile-16`` figure for figure (tree +7.2 ps, global route +2.0 ps, ECO
stage +9.4 ps, final +10.2 ps of setup and +9.8 ps of hold, 24,995 cells).
``make top-pdn THREADS=14`` then synthesised the top again on the tile's
final views and built its floorplan and grid (03:35 to 03:38).

Placement
---------

Two placements of the same grid ran side by side at seven threads each
from 03:42: ``make top-place`` in the clone, with the incremental global
placement of repair's repeaters that 11d07d8 had turned on (trial
``top-28s``, below), and ``place.tcl`` in a scratch folder with
``PLACE_SPREAD_REPEATERS=0``, the flow of c55853b. The second finished at
04:04 and was moved into the clone, whose settings were brought to
c55853b, and marked current by its date; the first was stopped.

The placement is ``top-27``'s: the tree stage (``make`` at twelve threads,
04:13 to 04:28) ended at -51.3 ps of setup (TNS -2,842.4 ps), +11.9 ps of
hold at SS and +4.1 ps at FF, 70,188 cells, and the global route (04:29 to
04:55) at -33.7 ps (TNS -4,809.5 ps), -16.4 ps and -15.0 ps of hold,
70,497 cells, 1,045,320 um of wire without overflow, as in ``top-26``. By
the x of their centres, the placed top holds 5,412 repair repeaters
(``wire``, ``fanout``, ``load_slew``, ``split``, ``max_cap`` and
``rebuffer``), 1,075 of them in x 364 to 388 um, east of the west value
memories (``top-27``: 1,072 of the first three kinds).

Trial ``top-28s``
-----------------

With ``place_spread_repeaters`` on, ``place.tcl`` unplaced the 5,808 port
buffers and repeaters that ``buffer_ports`` and ``repair_design`` had added
and ran ``global_placement -incremental`` with the hand-placed reset stages
held. The placer started them from the core's centre, ran its first phase
(the new cells only) to its limit of 300 iterations without converging
(GPL-1010), then let every cell move and finished at iteration 420. The
legaliser moved cells up to 96.3 um; the legalised wire length came to
1,083,645 um against 755,646 um for the placement without the step, and
the setup repair that follows started from -1,654.4 ps (2,951 endpoints)
against -205.4 ps where the other placement's repair ended. The trial was
stopped there; the step is off at the top (c55853b). On the tile, where
it had been tried first, it moved no cell more than 0.5 um at legalisation
and left the worst slack as it was (2,084 new cells among about 25,000,
with no macro in the way).

Trial ``top-28r``
-----------------

``top-26``'s detailed route kept most of its violations in x 350 to 375 um,
y 0 to 25 um, where the repeater pile east of the west value memories
stands. The trial ran the global step from ``top-28``'s tree in a scratch
folder with three threads, beside the detailed route, with
``set_global_routing_region_adjustment`` added to a scratch copy of
``route.tcl``: 0.45 on M2 to M5 and 0.25 on M6 in the box (364, 0) to
(392, 30) um, against the top's reserves of 0.15 to 0.25 there. The router
warned GRT-0114 (underflow in reduce, a capacity of 0 taken to 65,533) in
every gcell of the box whose capacity was already 0, and its resource table
then gave M3 3,717,517 tracks against 1,206,845 before derating (-208%).
The route ran on that wrong capacity through 62 extra iterations, dropped a
clock net's rule (GRT-0273) and began a second round; it was stopped after
an hour, and nothing of it is kept. Not tried: a box that leaves out every
gcell whose capacity is already 0.

Detailed route
--------------

``ROUTE_END_ITER=9 make top-route THREADS=14`` ran from 04:57 to 07:32. The
router's end iteration 9 is its tenth pass; the cap kept the route to about
the two and a half hours that ``top-26``'s passes took, so that the ECO
stage, finish, views and sign-off could follow in the same session. The
first nine passes equal ``top-26``'s, and the tenth went on:

=========  ==========  ==========
pass       top-26      top-28
=========  ==========  ==========
0          45,922      45,922
1          13,845      13,845
2          11,942      11,942
3          3,501       3,501
4          2,281       2,281
5          1,907       1,907
6          n/a         1,760
7          n/a         1,546
8          1,472       1,472
9          n/a         1,063
=========  ==========  ==========

The route kept 1,063 violations (400 end-of-line keep-out, 249 shorts,
211 metal spacing, 105 cut spacing, 83 end-of-line spacing; 377 on M3,
276 on M4, 122 on M2, 111 on M5), 925,685 um of wire and no antenna
violation. By 25 um boxes of the router's report, 556 lie in x 350 to
375 um, y 0 to 25 um, where the logic column meets the spine beside the
west value memories and repair's repeaters pile; 243 in x 500 to 525 um,
y 25 to 50 um, the east pin channel beside its free strip, among them
shorts with the output block's lane clock
(``clknet_0_u_output.g_slot[1].g_lane[7].lane_clock``); 167 in x 575 to
600 um, y 0 to 25 um; 90 in the west pin channel (x 300 to 325 um, y 50 to
75 um); 8 elsewhere. The route stage's own figures, on its estimate with
EST-0026 warnings of pins without a route (from the violations), read
-23.9 ps of setup (TNS -679.5 ps), -65.2 ps of hold at SS and -45.7 ps at
FF; the extracted figures follow below.

ECO stage and finish
--------------------

``ROUTE_END_ITER=3 make top-final THREADS=14`` ran from 07:33 to 09:22, its
router capped at four passes so that the views and sign-off could follow.
The routed wires, extracted, read -24.6 ps of setup (TNS -788.4 ps), -6.4 ps
of hold at SS and -15.5 ps at FF, with 367 slew violations;
``clock_slew.tcl`` listed 12 registers (up to 117.0 ps, the
``u_input.u_skid`` entries and ``u_array.query_beat[6]``) and
``port_skew.tcl`` the output clock gate. Repair added 149 buffers for slew,
ended setup at -3.2 ps on its estimate and hold at -5.3 ps, changed 1,376
nets and ripped up the wires of 820. The router stopped three times with
DRT-1231 (a pin without an access point: ``u_array.query_exponents[1][31]``,
``u_array.west_key[112]``, ``u_array.west_key[229]``,
``u_input.u_decode.pin_data[42]``), and the stage ripped up those nets and
started again; the fourth start ran its four passes at 17,682, 11,535,
11,044 and 9,662 violations. The ECO stage's extraction reads -30.0 ps of
setup (TNS -592.1 ps), -15.4 ps of hold at SS and -42.3 ps at FF, with
71,052 cells (11,099.1 um2, 8.1% SLVT); finish kept those figures and wrote
``6_final`` and the GDS at 09:22 and 09:30. The ECO stage's route is worse
than the route it started from (9,662 against 1,063 violations): its four
passes did not reach the violations that its repair and rip-up opened.

Views and timing model check
----------------------------

``make top-views THREADS=6`` wrote the top's LEF and its slow, typical and
fast Liberty models and SPEF, one corner a session, in the views mode of the
constraints (no driving cell), from 09:31 to 09:45. ``make
timing-model-top`` then passed at both corners: each of the 16 arcs that it
compares (8 a corner) printed a difference of 0.000 ps from the routed
layout, against its tolerance of 1.0 ps
(``timing_model: PASS attn_top slow``, ``timing_model: PASS attn_top
fast``). The layout that they model is this one, with its route
violations.

Sign-off
--------

``make signoff-top THREADS=5`` started on the finished layout at 09:31,
beside ``make signoff-tile THREADS=3`` on the tile. The items that the top's
run had reported when this section was written:

- pass: size, placement, structure, design, crossings, grid, equiv,
  coverage, bench, parasitics, corners, macros, power, exceptions,
  constrained, sdc and gatesim (24 of 24 on the final netlist; it had failed
  on ``top-18``'s).
- clocks: every item passes; the one failure is the pending row of
  ``top-18``'s port skew, under which nothing fails any more, so the row is
  removed.
- slack (open): setup -30.0 ps at SS in func,
  ``u_input.u_skid.read_pointer[0]`` to ``u_input.u_skid.head_data[226]``
  (40 endpoints, -592.1 ps in all); hold -31.1 ps at SS
  (``in_data[169]`` to ``u_input.u_decode.pin_data[169]``), -32.6 ps at TT
  and -42.3 ps at FF (``u_array.u_prob.tag_pipe[79]`` to
  ``u_input.u_skid.g_entry[2].entry[32]/SI``, 62 endpoints), both modes.
- lvs: 104 shorts in the GDS, among them VDD to ``net12586`` and the output
  block's lane clock ``clknet_0_u_output.g_slot[2].g_lane[7].lane_clock`` to
  other nets, where the route left violations.
- electrical: slew, 9 pins over 320 ps at every corner, worst
  ``wire2941/A`` at 512 ps; not traced to its cause.

Later in the same run: ir passes (2 of 2) and rtl passes (7 of 7; it had
failed on ``top-18``'s netlists); routing is open, 4 of 38 items passing,
with cut shorts and cut spacing on V2 to V6 at the places of the route's
violations (x 367 to 371 um, y 18 to 24 um beside the west value memories;
x 521 to 539 um in the east pin channel; x 312 to 324 um in the west pin
channel). The drc and mutants items and the run's verdict had not been
reported when this record was written.

The tile's run ended ``SIGNOFF PASS attn_tile: 26 passed``, with setup
+12.4 ps, hold +9.0 ps and the recorded figures (the record check passed).

Flat timing
-----------

``make flat-timing THREADS=3`` on the two sign-off runs' netlists and
parasitics, func at the slow corner: every net annotated; setup -30.0 ps
(TNS -592.1 ps) and hold -37.4 ps, both failing; every tile boundary meets
setup (107.6 ps at the least, ``u_tile_w3``) and hold (9.0 ps at the least,
``u_tile_e0``). The other three runs (func fast, shift slow and fast) had not
finished when this record was written.
