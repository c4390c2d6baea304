tile-02-booth: Booth multipliers and adder trees
================================================

The same RTL as ``tile-01-noabc``, synthesised with ``SYNTH_ARGS = -noabc
-booth -arith_tree``, met setup after placement with 18.8 ps to spare and
13.7% SLVT cells.

The electrical report then showed 22 slew violations, all on output ports:

::

   Pin                                    Limit    Slew   Slack
   _25267_/Y                             320.00  353.97  -33.97 (VIOLATED)

   Driver pins
    _25267_/Y output (INVx1_ASAP7_75t_R) (37, 5)
   Load pins
    chain_out[17] output port pin 4.00 (0, 75)

In this run the clock gate pass was limited to registers on port clocks by a
selection. As found later, ``clockgate`` acts only on whole selected modules,
so it added no gate at all here, and the tile had only the RTL's nine gates.
The synthesis script now turns the enables behind the RTL's gates into logic
instead.

An ``INVx1`` left by synthesis drove the port and its 18 fF of wire, and
``repair_design`` does not buffer a net that ends on a port.

Fix
---

The placement stage now runs ``buffer_ports`` ahead of ``repair_design``,
which also puts the buffer at every port that sign-off's electrical check
asks for (run ``tile-03-ports``).

=====================  =============  =============
figure                 tile-02-booth  tile-03-ports
=====================  =============  =============
slew violations        22             0
worst setup slack      +18.8 ps       +16.2 ps
cells                  22,192         23,561
utilization            58.5%          60.3%
=====================  =============  =============
