Millrace-ATTN floorplan
=======================

The block is one row between the key-value cache to the north and the
matrix engine to the south. Four tiles stand west of the center and four
east of it, on a thin spine that runs the full width along the south edge.
The center holds two memory groups around a logic column. Data leaves the
center on the key, value, probability and control buses, travels outward
one tile a cycle, and the partial scores and stored accumulators come back
inward the same way. The floorplan follows that flow: every bus runs
straight along the row, and each tile's inner edge faces the center.

The sizes below are measured from the synthesis of the complete RTL and are
recomputed by the floorplan scripts from each new netlist.

Outline
-------

The height is set by the gap between the neighbours, about 104 um. It is
built from the bottom up on the kit's grids, so that every macro's pins land
on the top's routing tracks:

=======================  =========  ===============================================
part                     height um  reason
=======================  =========  ===============================================
core margin              0.54       two rows
spine                        5.94   clock trunk, reset stages, test enables, ring and
                                    scan wiring; 22 rows
tile                        96.12   356 rows, from the tile's pin and grid needs
margin above the tiles       1.08   two rows, and the core margin
die                        103.68   384 rows
=======================  =========  ===============================================

The tiles stand at y = 6.48 um, a multiple of 2.16 um (8 rows of 0.27 um
and 45 M4 tracks of 0.048 um). Every x position is a multiple of 0.432 um
(8 sites of 0.054 um and 9 M5 tracks of 0.048 um). The tile's width is
1.08 um plus a multiple of 0.432 um, so a mirrored tile keeps its south
pins on the top's tracks.

The width follows from the row: a core margin of 0.864 um at each end, four
tile slots and three channels on each side, a gap beside each memory group,
two memory groups and the logic column. A slot is the tile's width rounded
up to the 0.432 um grid, so the gap between two tiles' edges is 4.536 um.

===============================  ==========
part                             width um
===============================  ==========
tile slot (59.832 um tile)       60.048
channel between tiles            4.32
gap beside the center            4.32
memory group                     105.840
logic column                     112.320
die                              840.672
===============================  ==========

The die is 840.672 x 103.68 um, 8.11:1 against the 7:1 of the outline
(839.808 um in run ``top-13``, before the memory group's width was
corrected, review row B21; 827.712 um and 8.0:1 with 32 um
channels in ``top-09`` to ``top-11``, 827.28 um in ``top-08``, and
804.384 um and 7.8:1 with 20 um pin channels in ``top-06``). The tiles keep to their plan, but the top's own logic is 8,633
um2 after the scan swap, nearly three times the plan's 20,000 cells, and the
logic column grows with it. At the plan's size the column would stay at its
least width of 44 um and the die would be about 759 um wide, 7.3:1.

Tile
----

The tile's core is sized for 58% utilization of its cells after the scan
swap, at a fixed height. These are the figures of run ``tile-09``:

=====================================  ===========
item                                   value
=====================================  ===========
cells after synthesis                  23,377
flops                                  3,390
cell area after synthesis              3,189 um2
cell area after the scan swap, with    3,264 um2
the synthesis buffers removed
core height                            95.04 um
core width at 58%                      59.616 um
tile outline                           60.696 x 96.12 um
=====================================  ===========

The top's widths above are those of the 59.832 um tile of ``tile-08``
(22,892 cells after synthesis), on which the top was last built.

Every bus that crosses the tile enters on one edge and leaves on the other,
and each pin faces its partner at the same height. So a pin on the inner
edge of one tile lies opposite the matching pin on the outer edge of its
neighbour, and the top joins them with one straight M4 wire across the
channel.

=======  ======  ==========================================================
edge     layer   pins, from south to north
=======  ======  ==========================================================
inner    M4      ``part_out``, ``key_in``, ``ctl_in``, ``prob_in``, ``val_in``,
                 ``chain_in``, ``store_out``
outer    M4      ``part_in``, ``key_out``, ``ctl_out``, ``prob_out``, ``val_out``,
                 ``chain_out``, ``store_in``
south    M5      ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` at the middle;
                 ``scan_in[c]`` and ``scan_out[c]`` at the foot of stripe c
=======  ======  ==========================================================

The 734 pin pairs of the east and west edges take every second M4 track,
2 um clear of the corners. In the master the inner edge is the east edge.
West tiles are placed R0 and east tiles MY, so every inner edge faces the
center. The tile routes on M1 to M5, with rails on M1 and M2 and supply
straps and pins on M5 (0.12 um wide, 2.16 um pitch, full height).

Tile port budgets
-----------------

Every bus that crosses a tile is registered once in it, so a path across a
tile boundary runs from a register in one tile to a register in the next. The period is 941 ps. Each tile keeps 40% of it (376 ps) for its
own side of the boundary: clock to output and the wire to the pin, or the
wire from the pin and the setup time. That leaves 188 ps for the channel
wire, the uncertainty of 30 ps, and the skew between the two tiles' clock
trees at the top. The tile's constraints therefore put every input and
output delay at 60% of the period (565 ps in the functional mode, 6 ns in
shift), against the registers' mean clock arrival:

==========================  ==========  ==========
path                        max         min
==========================  ==========  ==========
input delay                 0.6 T       25 ps
output delay                0.6 T       -25 ps
input delay of rst_n        0.25 T      25 ps
==========================  ==========  ==========

The reset is the exception. Each tile's ``rst_n`` comes from its own stage
of the top's reset spine, a register that drives only that pin and the next
stage and runs along the south edge under the tile, so the top keeps a
quarter of the period and the tile's reset buffer tree the rest. The tile
uses ``rst_n`` as the synchronous reset of its registers and of a clock
gate's enable, which the routed tile of ``tile-06`` missed by 14 to 19 ps
with the edge budget of 0.6 T.

The minimum delays split the hold margin of a boundary in the same way. An
output may change no earlier than 25 ps after the registers' mean clock
arrival, which the tile's own hold check at each output enforces, and so each
input may assume that it holds for 25 ps. An LVT scan flop takes 25 to 30 ps
from clock to output at the fast corner, and the check asks for 33 ps with the
hold uncertainty, so hold repair gives most outputs a small delay of their
own. With minimum delays of 0, the
tile's hold repair added 2,461 buffers (run ``tile-05``). 775 BUFx2
buffers, port and hold buffers together, stood in the band behind the key
pins of the inner edge (x above 52 um, y from 14 to 34 um), where all 296
violations that the detailed router could not clear lay. With the budget
above, ``tile-06`` took 1,590 hold buffers and routed without a violation.

The center-to-tile paths use the same split. The center's first pass
register sits in its memory group's pin channel, about 40 um from tile 0's
inner edge across the outer memory column, and has the other 60% of the
period for that wire. The top times every boundary with the tiles' timing
models, so skews between the tiles' trees and the center's registers are
checked there.

``prob_out`` leaves from a register of its own, without a reset, because the
register that feeds the value multipliers sits behind four levels of
buffers (run ``tile-04``). Synthesis merged the two while both had the same
reset, and the routed tile of ``tile-06`` missed the output budget by 52 ps
there.

Center
------

The center lies between ``u_tile_w0`` and ``u_tile_e0`` with a 4.32 um gap
on each side. From west to east it holds the west memory group, the logic
column and the east memory group.

A memory group has two columns of two ``fakeram7_64x256`` (33.25 x 46.8 um),
ping above pong, with a pin channel of 38.9 um between the columns.
The outer column holds the key half and the inner column the value half. The
west group serves dimensions 0 to 31 (``u_kv_*_lo_*``) and the east group
dimensions 32 to 63 (``u_kv_*_hi_*``). The kit's macros have all their pins
on the left edge, on M4, so each column is turned to face the channel:

===========================  ===========  ===========
column                       orientation  pins face
===========================  ===========  ===========
west group, outer (keys)     MY           east
west group, inner (values)   R0           west
east group, inner (values)   MY           east
east group, outer (keys)     R0           west
===========================  ===========  ===========

The pin channel keeps its rows for the read multiplexers and the first pass
registers, which the placer draws next to the memory pins. The buses then
cross the outer column on M6, the only horizontal signal layer free over a
memory, to reach tile 0. (The plan's "M5 to M7" holds only for M6: M5 and M7
run north to south.)

The channel was first 20 um wide and counted whole as room for the top's
cells. The placer filled it, and the global route of the placed and
clock-treed top (run ``top-07``) overflowed only over the memory groups:
horizontally over the inner columns and the channels, where M6 is the only
horizontal layer, and vertically in the west channel. The channel was then
widened to 32 um, of which the outline counts 20 um for cells (``pin_channel`` and
``pin_channel_cells`` in the top's settings); this widens the die by
about 23 um. Placement blockages keep 3 um beside each memory's halo on its
pin edge free, and the rows under them are cut. Without them the placer
spread the channel's cells over its whole width, at up to 83% density
beside the value memories' pins in the west channel, where 24,600 of the
detailed route's 31,442 reported violations lay (run ``top-09``). Keeping
the whole uncounted 12 um free pushed the channels' cells into the spine
under the memory groups, whose gaps beside tile 0 then overflowed the
global route (run ``top-10``). With 3 um free the west channel still held
1,809 um2 of cells after the tree on about 2,140 um2 of rows, up to 97% in a
10 um bin (run ``top-11``). A partial placement blockage over the
channel's middle, to cap the global placer there, stalled the legaliser
(run ``top-12``) and is not used. The channel is now 38.9 um wide
(``pin_channel``), of which the outline still counts 20 um: its rows are
29.0 um wide between the free strips, against 22.1 um at 32 um, and the die
grows by 12.1 um. After the tree the west channel then held 1,971 um2 of
cells, up to 87% in a 10 um bin, and setup read -2.3 ps against -73.7 ps at
32 um (runs ``top-13`` and ``top-11``). The inner column stands at the
snapped width of one memory and the channel, and the channel between the
memories' boxes is 39.326 um wide. In ``top-13`` the group's width snapped
both memories and the channel together, so the value column ran 0.418 um
past its group; the group is now the snapped memory and channel plus a
snapped memory, 105.840 um (review row B21).
M6 and M7, on which no cell, memory or tile has a pin (only the ring and
scan ports at the die's west and east edges), keep a global-routing reserve
of 0.10 in place of 0.25.

The logic column is at least 44 um wide, which the stream's pins need, and
wider when the top's cells need more room at 60% utilization than the pin
channels and the spine under the center leave. The input pins are over its
north end, with the input registers below them, and the output pins, clocks
and resets under its south end. The two scale memories (``u_scale_ping``,
``u_scale_pong``) stand 14 um below the top of the tiles, clear of an M6
supply strap, and the two accumulator banks (``u_acc_west`` for bank 0,
``u_acc_east`` for bank 1) at half height. Each sits against one side of the
column with its pins facing the middle.

Pins of the top
---------------

=========================================================  ======  =============================
ports                                                      layer   place
=========================================================  ======  =============================
``in_valid``, ``in_kind``, ``in_last``, ``in_scale``,      M5      north edge, over the logic
``in_data``, ``in_credit``                                         column, every third track
``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,          M5      south edge, under the logic
``scan_en``, ``test_mode``, ``out_valid``, ``out_last``,           column, every third track
``out_data``, ``out_ready``
``ring_in_valid``, ``ring_in_data``, ``scan_in``           M6      west edge, halfway up
``ring_out_valid``, ``ring_out_data``, ``scan_out``        M6      east edge, halfway up
=========================================================  ======  =============================

The logic column lies inside the middle third of the die, so the stream and
output pins do as well, and the floorplan script stops if they would not.

Keep-outs
---------

Rows are cut 2.16 um to each side of a macro and 0.54 um above and below
it, which clears the memories' pin edges, and row pieces narrower than
2.16 um are dropped. A placement blockage fills each channel between tiles
and each gap beside the center, so no cell lands there. Beside the center
the blockage stops at the memories' halo, because the rows above the memory
groups start in that gap. In each pin channel, a blockage 3 um wide stands
beside each memory's halo on its pin edge, over both memories' height, and
the rows beneath it are cut, so that neither cells nor well taps land
there. Well taps are inserted every 25 um on each row.

Power grid
----------

The top routes signals up to M7 and builds its mesh on M8 and M9, with its
supply pins on M9. The mesh drops through M7 and M6 to the tiles' M5 straps
and to M5 straps over the memories, whose own supply bars run on M4.

=====  ========  ========  ==============================================
layer  width um  pitch um  role
=====  ========  ========  ==============================================
M1,M2  0.018     0.54      rails under the cells
M5     0.12      2.16      straps over the cells and over the memories
M6     0.288     10.8      straps, sparse because buses cross the memories on M6
M6     0.288     5.4       over the tiles only, where no bus crosses
M7     0.544     10.8      straps (M7 is at most 0.64 um wide)
M8     2.0       10.8      mesh, VDD and VSS 1.0 um apart (2.0 um is M8's widest)
M9     2.0       10.8      mesh and supply pins, VDD and VSS 1.0 um apart
=====  ========  ========  ==============================================

The logic column's four small memories (the scale and accumulator
memories) have a grid of their own: M5 straps every 1.08 um, M6 straps
every 2.16 um and M7 straps every 2.7 um over each memory, joined down to
its M4 bars and up to the M8 mesh. The scale memory is 5.5 x 11.2 um, and
with the core grid alone no M7 or M8 strap crossed it. Its halo, where the
core's straps stop, lies only at its sides, so that the rows above and
below it keep their M5 straps. The grid was rebuilt on run ``top-09``'s
layout when its static drop read 8.94% at sign-off; the supply feed points
section of the flow description gives the figures of each step.

The M6 to M7 vias are set 0.078 um apart and the M8 to M9 vias 0.114 um
apart, as the kit's via spacing rules require. The static drop is shared as
1.0% inside a tile and 2.0% in the top.

Scan chains
-----------

There are eight core chains and one ring chain. In a tile the scan flops
are cut into eight upright stripes of equal count, and chain c walks up the
west half of stripe c and down its east half, from ``scan_in[c]`` to
``scan_out[c]`` at the stripe's foot. At the top, core chain c enters on the
west edge, passes ``u_tile_w3`` to ``u_tile_w0``, then a band of the
center's flops from west to east (the center is cut into eight bands of
equal count by height), then ``u_tile_e0`` to ``u_tile_e3``, and leaves on
the east edge. The flops on ``ring_clk`` form chain 8 from west to east. A
chain never ends on a synchroniser's first stage. Each tile chain and the
ring chain leave through an AND gate with ``scan_en``, so ``scan_out`` is
low outside shift, and the top's core chains leave through the east tile's
gate. Every clock gate's SE pin
is held by ``test_mode``.

Measured after placement
------------------------

These figures come from the placed databases, with ideal clocks and
placement parasitics, at the slow corner with 5% OCV and 30 ps of setup
uncertainty (hold at the fast corner). The runs record says how each was
reached.

=========================  ===============  ===============
figure                     ``attn_tile``    ``attn_top``
=========================  ===============  ===============
run                        tile-04          top-08
outline um                 62.856 x 96.12   827.28 x 103.68
cells (tiles aside)        24,517           61,398
cell area um2              3,517            9,732
utilization                60.4%            81.6%
SLVT share                 12.5%            10.0%
worst setup slack          -3.6 ps          -49.1 ps
total negative slack       -3.6 ps          -2,010 ps
worst hold slack           0.0 ps           -13.2 ps
=========================  ===============  ===============

The tile's column is from its last placement before the ECO stages. The
top's utilization counts the tiles and memories in its core. Its worst paths
run inside the probability unit, from the reciprocal of the cap into the cap
product (-49.1 ps) and within the tanh unit (-46.9 ps). A global route of the
placed top with one congestion iteration left 365 overflow, and the middle
third of the die used at most 41% of the free tracks on M4 to M7 after the
clock tree (M6 the most).
