top-16: register arrays mapped to flops ahead of synthesis
==========================================================

The top's synthesis took some register arrays (``value_line_key``, the lane
delay stages, ``sums`` and ``query_exponents``) as memories. It widened
``value_line_key`` from 32 words of 6 bits to 2 words of 96 and named the
mapped flops by the wide words, so six netlist flops carried the name of
another RTL register and the rtl check could not pair them (pending row
``attn_top:rtl``). Commit 24c420a maps the arrays to flops word by word
before ``synth`` (``yosys proc; flatten; memory_collect; memory_map;
opt_clean``), for the top only. Run for both levels, the step changed the
tile's netlist as well (23,377 to 22,649 cells); without it the tile's
netlist is the same file as before.

The run started from commit 24c420a in a build folder of its own, with the
views of ``tile-08``, and went through the global route's repair step on four
threads.

Netlist
-------

===================================================  ==============  ===========
figure                                               before (main)   top-16
===================================================  ==============  ===========
cells of the synthesised netlist                     59,568          59,726
registers                                            11,109          11,107
netlist registers paired with an RTL name            10,884          11,077
pairs whose values differ                            6               0
registers without an RTL name                        225             30
registers with generated names                       2               0
===================================================  ==============  ===========

The pairs were formed by name and compared over a replay of four bench runs
(21,608 cycles) in the RTL and in each netlist. The 30 names without an RTL
register are tag pipe, sideband and ``pair_band`` bits, each equal to an RTL
register on every cycle. This is a simulation, not a proof, and the rtl check
itself needs a routed layout, so the pending row stays open. Sign-off's size
check on the netlist alone passed (56,330 logic cells against 60,000), and
``signoff run --early`` on the netlist and on the placed database gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed (and
placement, on the placed database).

Stages
------

==================  ========  ========  =========  =========  =======
point               WNS ps    TNS ps    hold FF    hold SS    cells
==================  ========  ========  =========  =========  =======
placed              -30.0     -734.0    -7.0       n/a        62,002
after the tree      +4.5      0.0       +7.3       +12.3      68,823
global route        -21.9 b   -660.1 b  -21.8 b    -30.9 b    68,823
saved route         -39.8     -49.2     -20.0      -26.0      69,388
repair step         +4.0      0.0       -20.0      -26.0      69,420
==================  ========  ========  =========  =========  =======

The tree meets setup (against -12.7 ps for ``top-15``) with 5,249 hold
buffers (5,004). The global route converged without overflow after 21
congestion iterations (13 for ``top-15``), with 24.08% of the resources used.
Hold after the repair step is worse than in ``top-15`` (-20.0 ps at FF against
-4.4 ps). The worst hold path runs from ``in_data[5]`` to
``u_input.u_decode.pin_data[5]``, the same endpoint as in ``top-15``, followed
by ``u_output.out_data`` to the slot word registers at about -15 ps. The repair
step repairs no hold (review row B22).

``top-16`` is not routed in detail. It still reads ``tile-08``'s views, so the
next top run (``top-17``) repeats it with ``tile-09``'s views.
