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
