tile-05: clock tree, global and detailed route of the tile
==========================================================

The tile of ``tile-04`` (``4_place.odb``, 24,517 cells) was taken through
``flow/scripts/cts.tcl`` and ``flow/scripts/route.tcl``, with the
settings of ``flow/attn_tile/backend.tcl``.

Clock tree
----------

The tree was built from LVT buffers with clock wires estimated on M5. It
has 2,301 register sinks on the free clock, 17 clock gates and their gated
nets. At the slow corner the registers' clock arrives between 211 and 281 ps.
Right after the tree, with the SDC read again, the worst setup path ended at
a clock gate's enable, because the gate sits near the root and is clocked
175 ps ahead of the register that drives its enable:

::

   280.7 source latency g_set[0].u_accumulator.swap_now$_SDFF_PN0_/CLK ^
  -104.9 target latency g_set[0].u_accumulator.u_shadow_gate.u_cell/CLK ^
   0* | ... | -129.160 | -16244.0 | -2478.9 | 285 | g_set\[0\].u_accumulator.u_shadow_gate.u_cell/ENA

Setup repair sized the enable logic and left 2 endpoints 1.7 ps short. Hold
repair at both corners with a 10 ps margin found 1,609 endpoints, most of
them scan inputs and pass registers between edge pins, and inserted 2,461
buffers (4.9% of the area).

Global and detailed route
-------------------------

The first global route overflowed on vertical edges (record
``tile-05-groute``). With a smaller reserve on M3 and M5 it had no
overflow, and repair on its parasitics added 14 buffers, resized 26 cells
and inserted 77 hold buffers.

Detailed routing on eight threads went from 16,910 violations after the
first pass to 202 after the sixteenth iteration, at about five minutes an
iteration on the shared machine. The seventeenth iteration rips up wider
regions, as the router's schedule does, and ended with 1,487, which fell
to 296 by the twentieth. The run was still going when this record
was written, so ``7_route.odb`` and its final count are not part of it.

==========================  ============  ============  ============
figure                      after tree    global route  after repair
==========================  ============  ============  ============
setup, slow corner          -1.1 ps       -15.1 ps      +0.8 ps
setup, fast corner          +140.0 ps     +130.3 ps     +137.6 ps
hold, slow corner           +16.8 ps      +14.1 ps      +18.3 ps
hold, fast corner           +7.9 ps       +5.0 ps       +7.7 ps
cells                       27,352        27,352        27,442
cell area                   3,777 um2     3,777 um2     3,785 um2
utilization                 64.9%         64.9%         65.0%
SLVT share                  11.4%         11.4%         11.3%
overflow                    n/a           0             0
==========================  ============  ============  ============

Timing here rests on placement and global-route parasitics. The routed tile
was not yet extracted, and the ECO, fill, GDS and views stages were not run.
