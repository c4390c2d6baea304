top-18: the grid mended, the clock tree held through the global route
=====================================================================

Run ``top-18`` starts from ``top-17``'s floorplan database, with the views
of ``tile-10`` and three changes to the flow, each judged at the global
route:

- the memories' grid stops its halo at their bottom edge, so the spine's top
  VSS rail gets via stacks under the pong memories (commit c2875a7, record
  ``top-17``);
- the global step sets every cell of the clock tree ``FIRM`` before it routes
  (commit fdb69c6);
- the incremental global routes get the level's options (commit ffd5c21).

The grid stage adds 70 VSS via stacks at y 5.94 um and passes its new rail
check. Placement is the same as ``top-17``'s, figure for figure. The tree
took 3 fewer cells than ``top-17``'s (69,345), on ``tile-10``'s views where
``top-17`` had ``tile-09``'s.

=============================  ========  ========  =========  =========  =======
point                          WNS ps    TNS ps    hold SS    hold FF    cells
=============================  ========  ========  =========  =========  =======
placed                         -23.7     -274.9    n/a        -6.4       62,075
after the tree                 -24.3     -48.3     +13.2      +4.9       69,345
global route, before repair    -23.5     -679.1    -6.4       -6.9       69,345
=============================  ========  ========  =========  =========  =======

Clock tree held in place
------------------------

On ``top-17`` the registers behind ``u_output.group_done`` and the
``in_data`` input registers came up to 77.9 and 62.5 ps after the mean
clock arrival at SS on the routed wires, against sign-off's 47.05 ps. A
trial measured them at each stage in sign-off's way (the latency midway
between early and late): the output group stood at +37.3 ps on the tree's
estimate, +24.4 ps on the first global route and +58.8 ps after the global
step's repairs. Between the first route and the saved one the legaliser had
moved clock buffers by 0.4 to 1.2 um, which touched 26 clock nets, five of
them above ``group_done``, and the incremental route then took the branch
across the east value memories over 246 um of guides instead of 157. With
every cell of the tree ``FIRM`` (1,628 cells on this tree), a trial of the
global step on ``top-17``'s tree left no port register beyond the limit at
``6_groute_raw`` (15 before), with setup -13.7 ps against -68.3 ps.

The global step on ``top-18`` with that change:

=============================  ========  ========  =========  =========  =======
point                          WNS ps    TNS ps    hold SS    hold FF    cells
=============================  ========  ========  =========  =========  =======
after the global step          -55.1     -200.4    -32.2      -57.6      69,731
after the repair step          +6.1      0.0       -32.2      -57.6      69,783
=============================  ========  ========  =========  =========  =======

Hold at FF fell from -6.9 to -57.6 ps during the global step, at
``u_array.query_beat[174]`` and its neighbours (from
``u_input.query_data``). Their capture clock came 57 ps later than in
``top-17``: the net from ``clkbuf_1_1__f__053278_`` to
``clkbuf_leaf_3__053278_`` read 238 ps of slew and 79 ps of wire delay at
FF, against 84 and 28 ps. None of that net's cells had moved.

Incremental routes without the level's options
----------------------------------------------

A replay of the global step with the router's changed nets listed found no
net routed again outside its dirty lists, and no overflow after any pass.
Of 1,235 clock nets, 611 were routed again: 607 with a moved or resized
register on them, none more than 5 ps later, and 4 with no pin change,
among them the net above ``query_beat[174]``, most likely because a pin
access point moved when cells were placed beside a pin. That net went from
118 um of guides (M6 and M7) to 188 um, 36 um of it on M4 and M5.

Each ``global_route`` call sets the resistance-aware mode and the other
options from its own arguments, so the incremental ends in ``route.tcl`` ran
without ``-resistance_aware`` and the critical nets. A replay with the
level's options on every incremental end, on a copy of the same tree:

=============================  ========  ========  =========  =========
point                          WNS ps    TNS ps    hold SS    hold FF
=============================  ========  ========  =========  =========
after the global step          -5.0      -5.0      -5.9       -8.9
after the repair step          +10.3     0.0       -5.9       -8.9
=============================  ========  ========  =========  =========

The net above ``query_beat[174]`` then took 125 um, and that register's
hold read +9.5 ps. The slew violators after the global step fell from about
110 to 1. The route still ended without overflow. The flow now passes the
options to every incremental end, the ECO stage's too (commit ffd5c21).

Port registers on the global route, measured as sign-off does: the mean is
437 to 438 ps, and 128 of 426 port registers lie beyond 47.05 ps, all of
them ``u_output.out_data`` below the output clock gate, 54 to 62 ps early
on every route, the saved route of the current flow included (mean
437.3 ps). They were early already on the first global route, so this
tree's output gate sits early; the ECO stage's port-skew step delays that
gate by its count of buffers. The ``in_data`` registers stand at +39 ps at
most.

The global step of the flow as committed was started on ``top-18``'s tree
at 12:50, and ``route.tcl`` was edited in the working tree while it ran. It
stopped at 13:28, after its repairs, on a line that it had read across the
edit:

::

   Error: route.tcl, 117 invalid command name "legalise_and_rerouteck_placement"

It was started again at 13:51 from a copy of the tree at commit aaa5f9b,
whose flow is that of ffd5c21, and ended with the repair step at 14:31:

=============================  ========  ========  =========  =========  =======
point                          WNS ps    TNS ps    hold SS    hold FF    cells
=============================  ========  ========  =========  =========  =======
after the global step          -1.3      -1.3      -5.9       -8.9       69,730
after the repair step          +10.3     0.0       -5.9       -8.9       69,731
=============================  ========  ========  =========  =========  =======

Setup is met with 10.3 ps to spare and hold at FF is left to the ECO stage,
as in ``top-17`` (-10.9 ps). The first route had no overflow, and the
incremental routes wrote no congestion report. This database,
``build/attn_top_18/6_groute.odb``, is the next to route in detail.
Not yet run: the detailed route, the ECO stage and sign-off. The figures
above are from the global route's parasitics.

Detailed route
--------------

The detailed route ran from ``6_groute.odb`` at eight router threads, from a
copy of the tree at commit 229ac52, from 15:06 to 17:11 (2 h 5 min,
31.9 GB). It converged in 14 passes, against 31 for ``top-17``:

=========  ==========  ==========
pass       top-17      top-18
=========  ==========  ==========
0          38,625      35,557
1          11,950      9,942
3          2,841       1,812
5          1,061       614
8          502         175
10         250         16
13         86          0
last       2 (30)      0 (13)
=========  ==========  ==========

The antenna check found no violation. On its extracted wires (the ECO
stage's first figures, with its 13 clock-pin buffers in place):

::

   8_eco_before: setup_slow_ps -85.2
   8_eco_before: tns_ps -961.5
   8_eco_before: hold_slow_ps -3.4
   8_eco_before: hold_fast_ps -17.2
   eco: 293 slew and 0 capacitance violations, setup miss 1, hold miss 1

The global route's estimate had been +10.3 ps, so the routed wires again
cost about 95 ps (record ``top-19``). ``clock_slew.tcl`` listed the same 12
divider registers as on ``top-17``, now up to 72.1 ps at TT, and
``port_skew.tcl`` delayed the output clock gate by one buffer (its
registers at 380.1 ps against a mean of 443.7 ps at SS; 128 of 426 port
registers over 35 ps early).

ECO stage
---------

The ECO stage ran from a copy of the tree at commit 8f12712, which scales
the estimate of the new nets' wires (record ``top-19``), from 17:23 to 18:43
(1 h 20 min, 36.2 GB). On the extracted wires ``repair_design`` inserted 106
buffers on 76 nets and resized 19 cells; ``repair_timing`` found 141 setup
endpoints and ended at +10.6 ps on its own view (53 cells resized, 41 of
them to another Vt); hold repair found 590 endpoints, inserted 339 buffers
and stopped at -16.9 ps (RSZ-0064, ``u_input.u_decode.pin_data[186]``). It
changed 1,001 nets and ripped up the wires of 543. Its route:

::

   8864 1917 1479 323 219 190 168 115 114 66 22 5 2 2 1 1 1 1 1 1 1

after passes 0 to 20, where ``ROUTE_END_ITER`` stopped it. The one left is
a metal spacing violation on M3 between VDD and ``net6593`` at (315.1,
23.5) um, in the west pin channel, where ``top-17``'s two also sat. The
stage's own extraction:

=============================  ========  ========  =========  =========  =======
point                          WNS ps    TNS ps    hold SS    hold FF    cells
=============================  ========  ========  =========  =========  =======
routed, extracted              -85.2     -961.5    -3.4       -17.2      69,744
after the ECO stage            -40.4     -1,004.7  -16.2      -14.7      70,189
=============================  ========  ========  =========  =========  =======

Setup is worse than the repair's own view by 51 ps. The worst path runs
from ``u_input.u_skid.read_pointer[0]`` through a chain of fanout buffers to
the skid buffer's head register ``head_data[210]``; one ``BUFx2`` with 20
loads takes 183.9 ps, and the launch clock arrives 470.9 ps against
394.2 ps at the capture register. Hold at FF is short at the ``in_data``
input registers (``pin_data[186]``, -14.7 ps), whose capture clock is late
(below). The ECO stage of this commit does not yet have the data-pin delay
cells of commit 41a03c1. Electrical: 18 violations left on the ECO's view.

On ``7_route``'s extracted wires, measured as sign-off does, 188 of 426 port
registers lie beyond 47.05 ps: the 128 ``out_data`` registers early, which
the port-skew step's buffer at the output clock gate moves, and 60
``in_data`` registers late by 51.6 to 61.6 ps, under eight leaf buffers fed
by ``clkbuf_5_8_0_clk_regs``. That buffer stands at (381.9, 87.5) um, 90 um
from the middle of its 12 loads in the west pin channel, and its net has
48 fF and 150 ps of slew at FF.

Finish and sign-off
-------------------

The finish stage swapped 8 drivers of slew violators to SLVT and left none
on the ECO's parasitics (setup -40.4 ps, hold at FF -14.7 ps, 70,189 cells,
10.1% SLVT). The layout was streamed with ``tile-10``'s GDS and its views
written one corner a session, by 18:51. The whole top sign-off then ran
alone at first (``signoff run signoff/attn_top.toml -j 5 --out
build/signoff_runs/top18``, 1.6d, from a copy of the tree at commit
41a03c1, with ``build/attn_top`` pointing at ``build/attn_top_18`` and
``build/attn_tile`` at ``tile-10``; ``top-19c``'s detailed route started
beside it at 19:04):

::

   SIGNOFF FAIL attn_top (not signed off): 19 passed; failed: gatesim, size, equiv, rtl, ir, electrical; open: routing, slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults

- ir passes: 1.63% on VDD and 1.86% on VSS, the figures of the copy with
  the mended grid; electrical passes. Both fail only their pending rows
  ("nothing fails under the pending row"), which are removed.
- slack: setup -45.6 ps at SS in func, ``in_data[179]`` to
  ``u_input.u_decode.pin_data[179]`` (35 endpoints, -1,019 ps in all). The
  path holds three ``HB4xp67`` hold cells (110 to 117 ps each at SS), two of
  them and the wire buffer ``wire12105`` added by the ECO stage, whose view
  had no wire on the nets it changed (fixed since, commit 11feab4). Hold
  -16.2 ps at SS, -12.3 ps at TT and -12.5 ps at FF in both modes, on the
  scan input of ``u_array.u_divider.digits[1]`` from
  ``u_array.east_val[140]`` (17 endpoints at FF).
- clocks: port skew 61.4 ps against 47.05 ps at SS at 60 of 426 port
  registers, the ``in_data`` registers (``pin_data[172]`` at 505.9 ps against
  a mean of 444.5 ps); the ``out_data`` registers pass after the port-skew
  step's buffer; clock pin slew passes.
- routing: the ECO route's one M3 spacing violation, VDD and ``net6593`` at
  (315.07, 23.49) um.
- drc passes the kit's deck, lvs every item, and mutants, coverage, sdc,
  constrained, exceptions, crossings and levels pass.
- lock is not applicable in this run, since the copy of the tree has no
  locked limits beside it to compare with.
- size, equiv, rtl and gatesim stopped at once: ``build/attn_top_18`` lacked
  the synthesis netlist that ``[files] synth`` names
  (``top-18`` began from ``top-17``'s floorplan database). With a link to
  ``top-17``'s, which that database was built from, they were run again
  alone (``--only size,equiv,rtl,gatesim --out
  build/signoff_runs/top18_synth``): size and equiv pass, rtl and gatesim
  fail.

rtl finds 2 of 11,231 registers whose next states differ from the RTL
(``u_array.u_exchange.slot_exchange[0]`` and ``[1]``) and 16 of 8,312
memory inputs (the scale memories' address, enable and write enable), and
lists 37 RTL registers without a partner (``u_array.u_prob.u_exp2``
``slope_sum_2`` and others), through which every difference comes. gatesim
passes the synthesised netlist and fails every test on the final one with
the first random initial state (``seed1``), while ``seed2``, ``seed3`` and
all ones pass: the tile accumulator's swap and shift assertion fires at
4 ns in ``u_tile_w3``, before the core reset has run through the reset
spine. Most likely a random low on the tile's ``rst_n`` arms the check while
the top's control is still random; the random values fall differently on
each netlist. This is not shown. On ``top-17r``, from the same synthesis netlist, both
passed every item. In the two final netlists the
next-state logic of ``slot_exchange[0]`` is the same, cell for cell, down
to its three source registers, and its scan enable comes from ``scan_en``
through the same buffers; why the check no longer pairs those registers has
not been traced. equiv, which compares the final netlist with the
synthesised one, passes.

The project's own checks on ``top-18`` with ``tile-10``, from the two
sign-off runs' netlists and parasitics: flat timing in func reads setup
-43.6 ps at SS (TNS -1,016.8 ps) and hold -16.2 ps at SS and -12.5 ps at FF,
with every net annotated, and the same hold figures in shift; every tile
boundary meets setup, and hold by 9.9 ps at the least (``u_tile_w0`` at
FF), where ``top-17r`` missed ``u_tile_e0``'s scan input by 22.5 ps. The
scan shift passes through all 9 chains (4,751 flops at most). The floorplan
check fails only the outline (8.17:1). The center third's global routes
take 60.6% of M6's free tracks at most, below 85%.
