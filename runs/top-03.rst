top-03: setup repair at the top
===============================

``top-02`` had left setup repair out at the top, because ``repair_timing``
with its stock list of moves had made no progress there in 15 minutes. On
the placed database of ``top-02`` the same command, limited to unbuffering,
sizing, pin swaps and buffering, ran to its end in 14 minutes:

::

   repair_timing -setup -setup_margin 20 -skip_last_gasp -verbose -sequence "unbuffer,sizeup,swap,buffer"
   [INFO RSZ-0040] Inserted 431 buffers.
   [INFO RSZ-0051] Resized 2447 instances: 1677 up, 0 up match, 0 down, 770 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -60.38
   tns max -3589.81

The placement stage now repairs setup at the top with that list
(``setup_repair_moves`` in ``flow/attn_top/settings.tcl``). The whole top
flow, tile included, then took 29 minutes.

=====================  ==========  ==========
figure                 top-02      top-03
=====================  ==========  ==========
worst setup slack      -312.4 ps   -31.2 ps
total negative slack   -62,051 ps  -58.1 ps
cells                  68,350      63,273
SLVT share             9.5%        10.9%
=====================  ==========  ==========

``top-03`` was synthesised from a newer netlist than ``top-02`` (59,428 cells
against 64,550), so part of the gain is the RTL's. The worst path of
``top-03`` ended in the probability unit's score adder. ``top-04`` is the
same flow on the RTL with the re-pipelined divider (59,086 cells): its worst
path, -122.3 ps, runs through the same adder and then 135 ps of wire buffers
to a register placed far from it. The outline was 831.168 x 103.68 um, 8.0:1.

Not checked
-----------

Whether the cloning or the load-splitting move stalled the stock repair was
not found out. No clock tree is built, so hold is with ideal clocks.
