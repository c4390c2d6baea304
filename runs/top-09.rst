top-09: the B8 netlist, reset stages under their tiles, critical nets first in global routing
=============================================================================================

The top of commit 060d6d2 (review row B8: the east copies of the probability
bus and control word held apart) was synthesised
(``WORK_HOME=build/attn_top_09/orfs``, 59,568 cells) and laid out in
``build/attn_top`` with the floorplan of ``top-08`` (die 827.28 x 103.68 um,
pin channels of 32 um). The flow changes of this run are in commit 8e8823c;
the stages ran with the same code before it was committed. All stages ran
on four threads, the global route's on eight, the detailed route on ten.

Global-route trials on top-08s's tree
-------------------------------------

Before this run, the clock tree of ``top-08s`` (``build/attn_top_08s/5_cts.odb``)
was routed globally three ways, and each register's clock arrival at the
fast corner was compared with the tree stage's estimate (clock wires as M5).
The script is now ``scripts/clock_delta.tcl``; the trials ran its earlier
form from a scratch folder.

=========================================  ===========  ==========  ==========  ==========  ==========  ==========
global route                               over 100 ps  50-100 ps   20-50 ps    largest     setup       hold
=========================================  ===========  ==========  ==========  ==========  ==========  ==========
as in top-08s (clock on M4 to M7)          183          2,161       1,990       139.7 ps    -89.2 ps    -112.1 ps
clock on M6 and M7 only                    810          981         3,614       203.9 ps    -381.5 ps   -182.7 ps
``-critical_nets_percentage 5``            0            321         2,154       73.5 ps     -103.6 ps   -51.7 ps
=========================================  ===========  ==========  ==========  ==========  ==========  ==========

Of 11,072 registers. Setup and hold are the worst over both corners on the
global route's parasitics, before any repair. The worst case of the first
row, ``clknet_2_0__leaf_clk`` (6 pins, 82.6 um half-perimeter), ran from
(324, 39) down to the spine at y = 3 um in steps of M4 and M5 and back up to
(364, 42): the logic column's horizontal tracks at y = 5 to 40 um were full,
and the global router detoured the clock net around them. Its routed wire
doubled the net's capacitance (20.9 to 40.9 fF) and the next buffer came
54 ps later. On M6 and M7 alone the clock nets crowd the one horizontal
layer over the memories. The flow now gives the worst 5% of nets by slack
precedence in the congestion iterations.

First placement (top-09a)
-------------------------

Placement reached -20.8 ps (TNS -20.8 ps, one endpoint, ``out_ready`` to
``u_output.drain_ready``), against -49.1 ps for ``top-08``'s netlist. After
the tree, setup read -68.7 ps and the far west tile's ``rst_n`` missed by
25.2 ps: the placer had put the reset stage of tile w0 at x = 509 um, 286 um
east of its tile's clock pin at 223 um, and the tile's branch buffer drove
its clock pin there with a slew of 704 ps. A second placement that moved only
the stage (top-09b) left the stage's output inverter at the old place and
read -102.6 ps placed. ``place.tcl`` now moves each stage and, where there
is one, the inverter between it and its tile's ``rst_n`` into the spine's
upper rows under the tile's clock pin, right after global placement.

Placement and clock tree
------------------------

::

   place: u_reset_spine.west_rst_n\[0\]$_DFF_P_ under u_tile_w0 at x = 222.912 um
   place: _078727_ under u_tile_w0 at x = 222.912 um
   report: wns_ps -21.1   tns_ps -21.1   hold_ps -9.4   cells 61280   utilization_pct 81.5
   cts: registers at 337.9 ps, tile pins at 276.3 ps plus 193.0, 7 delay buffers

==========================  ==============  ============  ============
figure                      before repair   after repair  top-08s
==========================  ==============  ============  ============
setup, slow corner          -205.8 ps       -74.8 ps      +5.7 ps
total negative slack        -4,276 ps       -96.8 ps      0
hold, fast corner           -145.4 ps       +4.1 ps       +2.0 ps
hold, slow corner           -224.5 ps       +11.8 ps      +10.5 ps
hold buffers                                9,881         10,448
cells                       62,742          72,675        73,394
==========================  ==============  ============  ============

The worst path is ``out_ready`` (input delay 420 ps from the registers' mean
clock arrival of 481.2 ps) through 13 cells to ``u_output.drain_ready``,
whose clock comes at 409.6 ps, 72 ps before the mean. Setup repair stopped
there with RSZ-0062. The far tiles' resets meet setup.

Global route
------------

No overflow on any layer; the route took 3 minutes 53 seconds after pin
access. ``scripts/clock_delta.tcl`` on this tree: 0 registers more than
100 ps later on the global route than on the tree's estimate, 249 by 50 to
100 ps, 2,353 by 20 to 50 ps, 8,507 by less (largest 70.0 ps, at a skid
buffer entry).

==========================  ==============  ===============  ============
figure                      before repair   after setup and  saved
                                            hold repair
==========================  ==============  ===============  ============
setup, slow corner          -193.1 ps       -70.6 ps         -321.0 ps
total negative slack        -5,171 ps                        -20,517 ps
hold, fast corner           -51.3 ps        +10.0 ps         -16.5 ps
hold, slow corner           -40.6 ps                         -14.4 ps
cells                       72,675                           76,049
cell area                   10,805 um2                       11,079 um2
==========================  ==============  ===============  ============

Setup repair (83 buffers, 269 cells resized, 19 cloned) ended at -70.6 ps
with ``u_output.drain_ready`` the one violating endpoint. Hold repair found
2,042 endpoints and met its 10 ps margin with 910 buffers. The legaliser
then moved cells by up to 29.6 um (wire length +2%), and after the
incremental route of the moved nets the saved database read -321.0 ps with
140 violating endpoints. The worst paths run from the skid buffer's
``read_pointer[0]`` through ``fanout1587`` (BUFx2, 32 loads in a 14 x 32 um
patch of the west pin channel, 65.1 fF, 324 ps slew), whose wire to the far
load takes 459 ps on the global route's parasitics; its guides run mostly on
M1 to M3. ``top-08``'s saved global route broke on the same net group.

A second pass on the saved database, in a session of its own
(``build/attn_top_09r``; ``repair_design``, legalisation and incremental
route, ``repair_timing -setup``, legalisation and incremental route, on
global-route parasitics), took 5 minutes:

::

   6_groute_rerepair: setup_slow_ps -79.8
   6_groute_rerepair: tns_ps -113.1
   6_groute_rerepair: hold_slow_ps -14.4
   6_groute_rerepair: hold_fast_ps -16.5
   6_groute_rerepair: cells 76181
   6_groute_rerepair: cell_area_um2 11109.4

``repair_design`` inserted 124 buffers and resized 46 cells; setup repair
then stopped at ``u_output.drain_ready`` again (RSZ-0062), with three
endpoints failing. The global-route stage of ``route.tcl`` now ends with
this pass. The detailed route started from this database; a first detailed
route from the database before the pass was stopped after 10 minutes.

Detailed route
--------------

A detailed route of all iterations (eleven threads) was stopped after 1 hour
50 minutes, in its fourth iteration, because it was not converging:

::

   [INFO DRT-0199]   Number of violations = 67154.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 36215.   (iteration 1)
   [INFO DRT-0199]   Number of violations = 35782.   (iteration 2)
       Completing 90% with 22857 violations.          (iteration 3)

The tile had fallen from 9,535 to 102 violations in the same four
iterations. The route was then run again with ``ROUTE_END_ITER=1``, which
stops the router after its second iteration and keeps its violations, so
that the top reaches a GDS and a whole sign-off run: 42 minutes 40 seconds,
901,436 um of wire, 36,215 violations, no antenna violation. The router's
report (``build/attn_top/reports/7_route_drc.rpt``) places them:

==========================  ==========
where                       violations
==========================  ==========
x 280 to 320 um             24,600
x 500 to 540 um             2,816
elsewhere                   4,026
total                       31,442
==========================  ==========

(the report lists 31,442 markers against the router's count of 36,215), 19,739
of them at y 10 to 30 um. By layer: M3 10,557, M4 7,096, M2 6,091, M5
3,242; by kind: end-of-line keep-out 10,000, shorts 8,307, metal spacing
6,178. x 280 to 320 um is the west memory group's pin channel, where the
placer packed the skid buffer's read multiplexer (the 32-load buffers of
``read_pointer`` and their 256 OA211 loads, ``net1579`` in a 14 x 32 um patch)
beside the memories' pins; the outline counts only 20 um of that channel
for cells and nothing keeps the rest free (review row B9). The east channel
(x 500 to 540 um) holds fewer cells. Cell area of the routed database in
16 um strips of the full height (96 um), without taps and fillers:

=============================  ====================  ==========
strip                          cell area             density
=============================  ====================  ==========
x 288 to 304 (west channel)    759 um2               49.4%
x 304 to 320 (west channel)    1,273 um2             82.9%
x 368 to 464 (logic column)    864 to 1,106 um2      56 to 72%
x 496 to 512 (east channel)    524 um2               34.1%
x 512 to 528 (east channel)    1,000 um2             65.1%
=============================  ====================  ==========

The west channel (x 291.6 to 324.0 um, between ``u_kv_k_lo`` and
``u_kv_v_lo``) holds 2,032 um2 of cells against about 881 um2 that the
outline counts, and its east half is denser than the logic column.

Finish without the ECO stage
----------------------------

The finish stage ran on the routed database without the ECO stage
(``FINISH_FROM=7_route``, commit 51353f5), since the ECO's own detailed route
would meet the same violations. It swapped 57 slew violators' drivers to
SLVT (23 slew violations left), filled the rows, and streamed the GDS
(``build/attn_top/6_final.gds``, 180 MB).

::

   7_route: setup_slow_ps -80.7   tns_ps -115.9   hold_fast_ps -18.9   hold_slow_ps -14.4
   9_final: setup_slow_ps -95.6   tns_ps -456.2   hold_fast_ps -17.7   hold_slow_ps -17.0
   9_final: cells 76181   cell_area_um2 11109.4   slvt_pct 8.9

The worst setup paths run from ``out_ready`` to ``u_output.drain_ready``
(-95.6 ps) and ``u_output.group_done`` (-46.3 ps), then into the memory
``u_kv_k_hi_ping``; the worst hold paths are scan shifts inside the skid
buffer (-17.7 ps). The useful-skew chain for ``drain_ready`` is applied by
the ECO stage, which did not run. ``runs/attn_top_routed.png`` is this
layout (``flow/scripts/layout_image.py`` on ``build/attn_top/6_final.def``).

Sign-off, first whole run
-------------------------

``signoff run signoff/attn_top.toml -j 6`` on this layout was stopped after
about 11 minutes, once the checks below had reported, because it showed a
fault in the final netlist:

- structure: ``scan_out[0]`` had two drivers. The stitcher moves each
  ``scan_out`` port from the net that synthesis tied to a constant onto its
  chain's last net; for chain 0 that constant net also fed 173 other loads
  (the memories' unused write-data bits, two registers, lane 3 of the far
  tiles' ``part_in``) and kept the name ``scan_out[0]``, and the written
  netlist joined it to the port by name. equiv accordingly found the next
  states of ``u_array.u_prob.u_exp2.bias_3[17]`` and
  ``u_array.u_prob.u_exp_argument.u_product.out_carry[56]`` and 236 tile
  inputs different from the synthesised netlist, and electrical found those
  two registers' inputs at 1.1 ns of slew. The database itself was right;
  the finish stage now renames such a net before it writes the netlist
  (``scan_out[0]_moved``).
- structure also listed ``in_scale[15:10]`` as unread inputs; the interface
  ignores them, and the configuration now allows them with that reason.
- crossings: the entry for the raw cap word named registers that synthesis
  removes (the core reads only the inverse cap and the cap times log2 e),
  and the shift-mode reset entry matched nothing, since the run does not
  search the shift mode. Both entries were corrected.
- slack: setup -78.6 ps at SS (``out_ready`` to ``u_output.drain_ready``, 37
  endpoints); hold -17.0 ps at SS and -19.1 ps at FF, 174 endpoints at FF,
  the worst from ``scan_in[4]`` to ``u_tile_w3/scan_in[4]``.
- antenna, placement, grid, parasitics, corners, power and macros passed, and
  their pending rows were removed; lock, size, design, coverage and bench
  passed.

The finish stage and the GDS then ran again (commit 6cf4415) and a second
whole run started.

Sign-off, second whole run
--------------------------

``signoff run signoff/attn_top.toml -j 8`` on the layout of commit 6cf4415
(partial figures while the run continued; the pending list gives each
open check):

- pass: lock, size, placement, structure, crossings, grid, design,
  coverage, bench, parasitics, power, corners, constrained, exceptions, sdc.
- slack: setup -78.6 ps at SS (``out_ready`` to ``u_output.drain_ready``, 37
  endpoints, 394.8 ps in all); hold -19.1 ps at FF (174 endpoints).
- electrical: 23 pins over the slew limit at SS; two of them are register
  inputs on one tie cell's constant net, which reaches 175 loads across the
  die (1.12 and 0.99 ns).
- clocks: clock pin slew up to 145.6 ps at TT against 60 ps at 63 pins; port
  skew 49.9 ps against 47.05 ps at 6 of 426 port registers.
- ir: 8.94% drop on VDD and 7.55% on VSS at ``u_scale_ping`` in the logic
  column, against 2.0%.
- equiv: 64 tile inputs differ from the synthesised netlist (the stitched
  ``scan_in`` pins). rtl: 4,987 of 10,977 registers differ, with 357 RTL and
  90 netlist registers left without a partner; not yet analysed.
- lvs: 828 shorts, from the detailed route's violations.
- gatesim: every item fails, because the tile accumulator's assertion fires
  before reset (review row B4).

The whole run ended ``SIGNOFF FAIL attn_top (not signed off): 16 passed;
failed: structure, crossings; open: gatesim, equiv, rtl, routing, ir, drc,
lvs, slack, clocks, electrical, levels, record``. structure and crossings
failed only on their pending rows, which the run read before they were
removed. The later checks:

- routing: 37 of 41 items fail, 32,453 listed violations, nearly all at the
  west pin channel. drc: 5,585 violations of 17 rules of the kit's deck
  (M4 spacing 1,526 and 770, M4 bends 1,102, M5 spacing 760, V4 spacing
  482).
- levels: the tile's whole run predated the change to
  ``rtl/attn_array_control.sv``, which the tile's configuration also reads.
  A new whole run of the tile passed (record ``tile-08``), and the top's
  levels check then passed on its own.
- record: ``runs/signoff.csv`` has no row for the top.
- The run's figures: 59,548 synthesised cells, die 85,817 um2, cell area
  11,109 um2, wire 901,440 um, power 180.7 mW at 0.941 ns.

Project checks on the final top
-------------------------------

- ``python3 scripts/scan_shift.py attn_top``: ``SCAN SHIFT PASS attn_top: 9
  chains`` (4,742 to 4,751 flops in the core chains with the tiles'
  netlists, 241 in the ring chain; 124 s).
- ``python3 scripts/check_floorplan.py attn_top build/attn_top/6_final.odb``:
  passes (channels between tiles 4.54 um, SLVT 8.9% of 76,181 cells, every
  chain traced, none ends on a synchroniser's first stage).
- ``scripts/route_usage.tcl`` on ``6_final.odb``: passes, M4 32.9%, M5
  16.2%, M6 41.7%, M7 9.7% of the free tracks in the middle third.
- ``scripts/flat_timing.tcl`` (``FLAT_SOURCE=flow``, the final netlists and
  the views' SPEFs): func at SS, setup -95.3 ps (TNS -455.0 ps) and hold
  -17.0 ps; func at FF, setup +106.5 ps and hold -19.5 ps; shift at SS,
  setup +299.2 ps and hold -17.0 ps; shift at FF, setup +533.0 ps and hold
  -19.5 ps. Each run also
  fails on one tie cell's net inside six of the tiles (``_39522_/L``), which
  has no parasitics in the tile's SPEF.
- Views of the top, one corner a session: ``attn_top_{slow,typical,fast}.lib``
  and SPEF, ``attn_top.lef`` and ``attn_top.sdc``.

Gate-level runs after the tile's assertion fix
----------------------------------------------

With the tile accumulator's assertion armed only after reset (bf994a7) and
the tile's new whole run, ``signoff run signoff/attn_top.toml --only
gatesim,levels`` on the same top layout passed 24 of 24 gatesim items (every
bench run from three random starts and from all ones, on the synthesised and
the final netlist) and the levels item; the one failing item was the
now-stale pending row, which is removed.
