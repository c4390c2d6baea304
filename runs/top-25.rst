top-25: dummy loads beside their branch buffers, the global step only routing
=============================================================================

``top-25`` is ``make signoff`` in a fresh clone of b0f4e51: ``top-24``'s
flow with two changes. The tree stage's branch-buffer move leaves the tree
builder's dummy loads out of a branch's loads and moves them beside their
buffer, and the top's global step only routes, leaving every repair to the
repair step (trial ``top-24g``). The tile and the top's placement are
those of ``tile-15`` and ``top-24``, moved into the clone and marked
current by their dates; the tree stage ran in a scratch folder from
``top-24``'s placement with the committed ``cts.tcl`` byte for byte, and its
database was moved in with them.

Tree
----

The move now took six branch buffers to the middle of their leaf buffers
(two before, one of them with its ``BUFx8`` dummy load counted as a leaf
and left 81 um behind), each with its dummy load, the farthest 88 um. The stage from a
branch buffer to the output of its leaves (SS, placement estimate):

=============================  ===================  ===================
branch buffer                  ``top-24``           ``top-25``
=============================  ===================  ===================
``clkbuf_5_20_0_clk_regs``     172 to 230 ps        59 to 73 ps
``clkbuf_5_11_0_clk_regs``     109 to 112 ps        normal (under 60)
``wire6151`` (net repair)      97 to 111 ps         97 to 111 ps
any other                      40 to 80 ps          40 to 75 ps
=============================  ===================  ===================

=============================  ========  ==========  =========  =========  =======  ==========
point                          WNS ps    TNS ps      hold SS    hold FF    cells    area um2
=============================  ========  ==========  =========  =========  =======  ==========
``top-24``, after the tree     -51.3     -2,979.0    +10.3      -9.8       70,375   11,009.7
``top-25``, after the tree     -51.3     -2,877.9    +9.9       +4.1       70,259   10,997.8
=============================  ========  ==========  =========  =========  =======  ==========

Port registers
~~~~~~~~~~~~~~

The port registers' clock arrivals did not improve. Measured as the port
budgets do (midway between early and late, SS), on the platform's clock
wire estimate, 68 of the 426 came more than 47 ps after the mean (up to
103 ps) and 92 more than 47 ps before it (``top-24``: 31 and 92, up to
105 ps late). Every port register over 40 ps late hangs below one level-3
buffer, ``clkbuf_3_2_0_clk_regs`` at (322.3, 54.0) um: the tree runs from
the root buffer 65 um west to ``clkbuf_1_0_1``, 64 um back east to
``clkbuf_2_1_0``, and 66 um west again to ``clkbuf_3_2_0``, whose
branch buffers came at 508 and 547 ps against 436 to 474 ps for the rest.
Moving the branch buffers of that subtree to their leaves only moved the
long wire in front of them.

Trial top-25p: late port registers' branches pulled up
------------------------------------------------------

The tree stage of ``top-25`` again, with a step that feeds a branch buffer
above a late port register from the net above its parent (``cts.tcl``,
``port_branch_gain`` in the top's settings). It pulled the four branch
buffers under ``clkbuf_3_2_0`` onto ``clknet_2_1_0_clk_regs``:

::

   cts: clkbuf_5_10_0_clk_regs fed from clknet_2_1_0_clk_regs: its latest port register 406.4 ps against 457.1, mean 384.6 ps
   cts: clkbuf_5_8_0_clk_regs fed from clknet_2_1_0_clk_regs: its latest port register 412.4 ps against 437.4, mean 384.8 ps
   cts: clkbuf_5_11_0_clk_regs fed from clknet_2_1_0_clk_regs: its latest port register 390.3 ps against 445.6, mean 384.2 ps
   cts: clkbuf_5_9_0_clk_regs fed from clknet_2_1_0_clk_regs: its latest port register 414.9 ps against 430.2, mean 384.1 ps
   cts: 4 branches pulled up; 0 port registers over 35.0 ps after the mean of 384.0783108064215 ps

=============================  ========  ==========  =========  =========  =======  ==========
point                          WNS ps    TNS ps      hold SS    hold FF    cells    area um2
=============================  ========  ==========  =========  =========  =======  ==========
``top-25p``, after the tree    -51.3     -2,842.4    +11.9      +4.1       70,188   10,992.1
=============================  ========  ==========  =========  =========  =======  ==========

On the platform's clock wire estimate the latest port register now comes
53.8 ps after the mean (35 over 47 ps, against 68), on the tree stage's own
M5 estimate none over 35 ps. The early ones are the ECO stage's.

Global route
------------

The global step routed without overflow and saved the route unrepaired
(-73.4 ps, TNS -9,933.4 ps, hold -17.6 ps at SS and -11.3 ps at FF). The
repair step delayed the sums' clock gates (-31.7 ps on the placement
estimate) and repaired, and saved the global route at -29.9 ps, TNS
-4,778.9 ps, hold -18.2 ps at SS and -12.1 ps at FF (70,591 cells,
11,032.7 um2), 26 minutes after the tree; the global route ran 1,049,848
um of wire without overflow after 21 extra iterations.

Detailed route
--------------

The detailed route started at 18:17 at twelve router threads and ended its
first pass with 46,663 violations after about 25 minutes (``top-23``:
51,679 in 55 minutes on the earlier machine). It was stopped at 18:49 in
its second pass, once the global route of ``top-26`` (the tree of trial
``top-25p``) was saved, so that the route goes on with the late port
registers pulled up.
