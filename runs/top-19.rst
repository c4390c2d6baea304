top-19: the wire estimate scaled to the extracted wires
=======================================================

Every routed top so far has missed setup on its extracted wires by about
75 ps more than the global route's estimate promised: ``top-15`` went from
+10.0 to -80.2 ps, ``top-17`` from +2.1 to -72.1 ps. Both figures were taken
on ``top-17``'s routed database (``7_route.odb``) in one session: first with
``estimate_parasitics -global_routing``, then with the stage's own SPEF
(``7_route.spef``), at SS.

Worst path on each
------------------

The worst endpoint on the extracted wires is ``u_output.out_data[22]``,
from ``u_output.read_slot[1]`` through a chain of fanout buffers to the
output multiplexer. The estimate gave the same path +19.5 ps:

===============================================  ==========  ==========
point                                            estimate    extracted
===============================================  ==========  ==========
``read_slot[1]`` clock pin                       465.9       473.7
``fanout4106/Y`` (BUFx2, 27 loads)               701.6       710.7
``fanout4104/Y`` (BUFx2, 32 loads)               830.8       846.1
``fanout4103/Y`` (BUFx2, 32 loads)               934.2       947.5
``_062498_/Y`` (NAND2x1)                         1008.4      1068.2
``out_data[22]`` data pin                        1266.1      1365.4
slack                                            +19.5       -72.1
===============================================  ==========  ==========

The fanout buffers drive 28 to 36 fF with 180 to 234 ps of slew. On the
last of them, the wire to the NAND2's input takes 39.4 ps on the extracted
wires, and the NAND2's own load grows from 3.9 to 6.0 fF. The capture
clock is 9 ps later on the extracted wires, as is the launch clock.

All endpoints
-------------

Over the 3,822 worst endpoints of ``clk`` on both, the extracted slack is
lower than the estimate by 12.6 ps at the median, 68.4 ps at the tenth
percentile and 114.7 ps at the worst. The largest losses are the output
registers ``u_output.out_data`` (95 of the 300 largest), the write data of
the east memories (``u_kv_*_hi_*``, 135) and the ring exchange.

The same nets compared in the two SPEF files (the estimate written with
``estimate_parasitics -global_routing -spef_file``):

==================  ========  ===============  ===============
estimated cap fF    nets      cap extracted /  resistance
                              estimated        extracted /
                                               estimated
==================  ========  ===============  ===============
0.25 to 1           36,232    0.53             0.62
1 to 2              25,446    0.85             0.80
2 to 4              4,285     1.13             0.95
4 to 8              4,196     1.11             0.92
8 to 16             4,328     1.14             0.95
16 and more         2,272     1.14             0.99
==================  ========  ===============  ===============

Signal nets of 2 fF and more carry 13.3% more capacitance on the extracted
wires than the estimate gives, at about the same resistance; clock nets
5.1% more, at 14% less resistance. The short nets, whose wire is mostly pin
access, are overestimated, and matter little for delay.

Change
------

The top's settings now scale the platform's wire capacitance, for every
layer and for the placement estimate, by 1.13 (``wire_capacitance_scale``,
commit 3086d5a). The same routed database estimated again with the scale:

===================================  =========  ===========
extracted minus estimated slack      platform   scaled 1.13
===================================  =========  ===========
median endpoint                      -12.6      +12.0
tenth percentile                     -68.4      -38.2
hundredth percentile                 -94.5      -65.6
worst                                -114.7     -90.5
worst slack on the estimate          +2.1       -32.3
===================================  =========  ===========

The scale takes the median to a small pessimism and halves the tail only in
part. The rest sits on nets such as those above, with long, weak fanout
buffer chains whose wire delay at high slew the estimate misses.

Run
---

``top-19`` places ``top-18``'s grid database again with the scale (commit
3086d5a, four threads) and takes it through the tree and the global route's
repair step. Its figures are on the scaled estimate, so the placed and tree
figures of ``top-18`` are not comparable with them. ``top-18``'s saved
global route, timed again with the scale, gives the comparison at the
global route:

=============================  ========  ========  =========  =========  =======  ==========
point                          WNS ps    TNS ps    hold SS    hold FF    cells    area um2
=============================  ========  ========  =========  =========  =======  ==========
placed                         -41.8     -8,250    n/a        -11.0      62,392   9,965
after the tree                 -30.2     -118.8    +10.1      -1.1       69,608   10,888
global route, before repair    +5.9      0.0       -12.9      -18.5      70,049   10,961
after the repair step          +11.0     0.0       -12.9      -18.5      70,056   10,962
``top-18``, same estimate      -9.2      -144.4    -1.0       -5.3       69,731   10,811
=============================  ========  ========  =========  =========  =======  ==========

Slew tells the same. On ``top-18``'s saved route the platform's estimate
finds 1 pin over the 320 ps limit at SS and the extracted wires 293 (median
331.8 ps, at most 459.6 ps); the same route timed with the scale finds 292.
``top-19``, placed and repaired on the scale, has 3 at its global route.

On the same estimate ``top-19`` stands 20 ps better in setup at the global
route than ``top-18``, for 1.4% more cell area (151 um2) and the same SLVT
share (10.2%). Hold at FF is 13 ps worse, which the ECO stage repairs on the
extracted wires. The global route ended without overflow (1,044,762 um of
wire, 1% more than ``top-18``). Port registers on the
saved global route, measured as sign-off does: mean 447.6 ps, and none of
the 426 beyond 47.05 ps (the ``in_data`` registers up to +42.9 ps, the
``out_data`` registers -43.0 to -44.7 ps; on ``top-18`` 128 ``out_data``
registers stood 54 to 62 ps early). The database,
``build/attn_top_19/6_groute.odb``, waits for its detailed route, which
cannot run beside ``top-18``'s in the machine's memory. Not yet run: the
detailed route, the ECO stage and sign-off, so whether the estimate's
scale narrows the gap on the extracted wires is not shown yet.

Branch buffers moved to their leaves (top-19c)
----------------------------------------------

On the routed ``top-18`` the ``in_data`` registers came 52 to 62 ps after
the mean clock arrival (record ``top-18``), behind ``clkbuf_5_8_0_clk_regs``,
which the tree builder had left at its branch point 90 um from its 12 leaf
buffers in the west pin channel. On ``top-18``'s tree seven such buffers
stood 57 to 96 um from the middle of their loads. The tree stage now moves
each buffer that feeds only leaf buffers to the middle of its loads when it
stands over 30 um from it (``clock_branch_offset``), before the tiles'
alignment and the repairs.

``top-19c`` ran the tree stage that way on ``top-19``'s placement, then the
global route and its repair step. It moved 10 buffers, among them
``clkbuf_5_8_0_clk_regs`` (90.3 um) and ``clkbuf_5_21_0_clk_regs``
(119.8 um), and the skid buffer's gated branches (34 to 36 um).

=============================  ============  ============
figure                         top-19        top-19c
=============================  ============  ============
setup after the tree (ps)      -30.2         -62.8
hold FF after the tree (ps)    -1.1          +6.2
setup, global route (ps)       +11.0         +10.5
hold FF, global route (ps)     -18.5         -9.4
cells, global route            70,056        69,523
mean register arrival (ps)     447.6         449.8
latest port register           +42.9         +43.1
``in_data`` under leaf 23      +41.9         +24.7
earliest port register         -44.7         -47.5
=============================  ============  ============

The port figures are sign-off's measure at SS on each global route. The
``in_data`` registers moved 17 ps towards the mean, and hold at FF improved
by 9 ps with 533 fewer cells. The tree stage's setup is 33 ps worse,
``u_output.read_slot[1]`` to ``u_output.out_data[28]``: the output
registers' branch (``clkbuf_1_1__f__053278_``, moved 67.7 um) now clocks
them earlier, and four of them stand 47.4 to 47.5 ps early, beyond the
limit, for the ECO stage's port-skew step. The global route's repair
recovered the setup. ``build/attn_top_19c/6_groute.odb`` is the next top to
route in detail.

Detailed route of top-19c
-------------------------

The detailed route of ``top-19c`` started at 19:04 from a copy of the tree
at commit 105917f, at eight router threads, beside ``top-18``'s sign-off
run and two CI runs. It converges more slowly than ``top-18``'s:

=========  ==========  ==========
pass       top-18      top-19c
=========  ==========  ==========
0          35,557      39,401
1          9,942       10,740
3          1,812       2,945
5          614         2,054
8          175         1,624
=========  ==========  ==========

After pass 5 the router's report places 1,619 of the 2,054 violations at
x 360 to 380 um and y 0 to 40 um, at the foot of the west memory group's
inner column beside the logic column, mostly on M3 to M5; over the whole
die they are end-of-line keep-out (848), shorts (525) and metal spacing
(257) above all.
None of the moved branch buffers stands there; whether the placement with
the scaled estimate or the moved buffers' input nets crowd that corner is
not separated.

The route ended at 22:02 after 31 passes with 2 violations (2 h 58 min,
slowed by the runs beside it):

::

   ... 870 385 211 114 115 81 66 67 16 15 15 8 8 8 8 8 8 2 2 2 2

On its extracted wires, measured as sign-off does, no port register lies
beyond 47.05 ps (mean 446.8 ps at SS): the ``in_data`` registers stand at
+21.8 to +34.7 ps, where ``top-18``'s stood at +51.6 to +61.6 ps, and the
``out_data`` registers at -45.5 to -46.7 ps, for the port-skew step's
buffer at the output clock gate. ``clock_slew.tcl`` listed 11 registers.

ECO stage of top-19c
--------------------

The ECO stage of commit 11feab4 stopped at its first estimate:

::

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The routed top keeps no global route that the estimate can use, although
``tile-10``'s routed database had served in the trial. The stage now loads
the placement estimate instead (commit 5b17dc6), which on the same copy of
``tile-10`` gave the new buffers' nets 6.3 to 10.2 fF of wire and left no
slew violation after repair, with the figures before repair unchanged. Run
again from a copy of the tree at that commit at 22:17:

=============================  ========  ========  =========  =========
point                          WNS ps    TNS ps    hold SS    hold FF
=============================  ========  ========  =========  =========
``top-18``, before the ECO     -85.2     -961.5    -3.4       -17.2
``top-19c``, before the ECO    -60.1     -1,626.2  -13.3      -9.4
=============================  ========  ========  =========  =========

It found 191 slew violations (293 on ``top-18``). ``repair_design``
inserted 73 buffers on 50 nets; ``repair_timing`` found 31 setup endpoints
and ended at +12.5 ps on its view; hold repair inserted 94 buffers and
stopped at -13.3 ps (RSZ-0064, ``u_input.u_decode.pin_data[168]``); the new
step then put 35 delay cells in front of the data pins still short, and
found none left in its second round. The stage changed 1,028 nets and
ripped up the wires of 536. Its route was running when the working session
ended, so its result is not known.
