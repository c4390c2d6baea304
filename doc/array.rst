Millrace-ATTN array
===================

The array is the eight tiles and the center logic that feeds them: the
sequencer, the accumulator exchange, the lane alignment and the
denominators. The tile (``attn_tile``) is a hardened partition without
memory. The center logic is one block, ``attn_array_control``, which also
holds the two accumulator banks, the probability unit and the divider.

Tile pins
---------

A west tile is placed R0 and an east tile MY, so the inner edge always faces
the center. Buses that travel outward enter on the inner edge and leave on
the outer edge one register later. Buses that travel inward enter on the outer
edge and leave on the inner edge one register later.

===============  =====  =====  =====  ==============================================
pin              dir    width  edge   meaning
===============  =====  =====  =====  ==============================================
clk              in     1      south  core clock
rst_n            in     1      south  synchronous reset from the spine, active low
scan_en          in     1      south  scan shift enable
test_mode        in     1      south  holds the clock gates open
scan_in          in     8      south  scan chain inputs
scan_out         out    8      south  scan chain outputs, tied low until stitching
ctl_in           in     5      inner  control bus
key_in           in     256    inner  key lanes, lane 0 in bits 63:0 is this tile's
val_in           in     256    inner  value lanes, lane 0 is this tile's
prob_in          in     33/65  inner  probability bus
chain_in         in     54     inner  shadow chain, one word
part_out         out    76     inner  partial lanes, this tile's partial on lane 0
store_out        out    54     inner  store bus, one word
ctl_out          out    5      outer  control bus, registered
key_out          out    256    outer  key lanes 1 to 3 of key_in on lanes 0 to 2
val_out          out    256    outer  value lanes 1 to 3 of val_in on lanes 0 to 2
prob_out         out    33/65  outer  probability bus, registered
chain_out        out    54     outer  last shadow word, registered
part_in          in     76     outer  partial lanes 0 to 2 leave on lanes 1 to 3
store_in         in     54     outer  store bus
===============  =====  =====  =====  ==============================================

The probability bus is 33 bits wide with ``ROWS_IN_FLIGHT`` = 1 and 65 bits
with ``ROWS_IN_FLIGHT`` = 2. The widths come from the package
``attn_tile_pkg`` (``CTL_WIDTH``, ``PROB_BUS_WIDTH``, ``CHAIN_WIDTH``), which
the top uses for its wires. Lane 3 of ``key_out`` and ``val_out`` is driven
low. At the far tile the top ties ``part_in`` low and wires ``chain_out`` back
into ``store_in``.

Control bus
~~~~~~~~~~~

=====  ======  ===========================================================
bit    field   meaning
=====  ======  ===========================================================
1:0    row     query row of the key or query beat on the key lanes
2      parity  group parity, which selects the query bank
3      query   the key lanes carry a query beat, written into the bank
4      shift   shift the shadow words one position outward at the next edge
=====  ======  ===========================================================

Probability bus
~~~~~~~~~~~~~~~

=======================  ======  =====================================================
bits                     field   meaning
=======================  ======  =====================================================
31:0                     p       probability of the first row in flight, 0 when idle
63:32                    p       probability of the second row (``ROWS_IN_FLIGHT`` = 2)
32 or 64                 swap    swap the active and shadow words with this probability
=======================  ======  =====================================================
