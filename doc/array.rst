Millrace-ATTN array
===================

The array is the eight tiles and the center logic that feeds them. A tile
(``attn_tile``) is a hardened partition without memory. It holds its eight
dimensions of the four query rows, computes one partial score a cycle, and
accumulates ``p * v`` for the row in flight while a shadow set of words is
exchanged with the accumulator store. The center logic is one block,
``attn_array_control``. It issues the (row, key) pairs, aligns the returning
partials, runs the probability unit, keeps the denominators, exchanges the
shadow words with the two accumulator banks and drains finished groups
through the divider.

All cycle numbers below are for ``ROWS_IN_FLIGHT`` = 1 and the probability
unit's current latency of 21 cycles (``attn_center_pkg::PROB_LATENCY``),
unless a row says otherwise. They follow from the constants in
``attn_array_control`` and ``attn_exchange`` and move with that latency.

Tile
----

Pins
~~~~

A west tile is placed R0 and an east tile MY, so the inner edge always faces
the center. Buses that travel outward enter on the inner edge and leave on
the outer edge one register later. Buses that travel inward enter on the outer
edge and leave on the inner edge one register later.

===============  =====  =====  =====  ==============================================
pin              dir    width  edge   meaning
===============  =====  =====  =====  ==============================================
clk              in     1      south  core clock
rst_n            in     1      south  synchronous reset from the spine, active low
scan_en          in     1      south  scan shift enable, unused until stitching
test_mode        in     1      south  holds the clock gates open
scan_in          in     8      south  scan chain inputs, unused until stitching
scan_out         out    8      south  scan chain outputs, low while scan_en is low
ctl_in           in     5      inner  control bus
key_in           in     256    inner  key lanes, lane 0 (bits 63:0) is this tile's
val_in           in     256    inner  value lanes, lane 0 is this tile's
prob_in          in     33/65  inner  probability bus
chain_in         in     54     inner  shadow chain, one word
part_out         out    76     inner  partial lanes, this tile's partial on lane 0
store_out        out    54     inner  store bus, one word
ctl_out          out    5      outer  control bus, registered
key_out          out    256    outer  lanes 1 to 3 of key_in on lanes 0 to 2
val_out          out    256    outer  lanes 1 to 3 of val_in on lanes 0 to 2
prob_out         out    33/65  outer  probability bus, registered
chain_out        out    54     outer  last shadow word, registered
part_in          in     76     outer  lanes 0 to 2 leave on lanes 1 to 3 of part_out
store_in         in     54     outer  store bus
===============  =====  =====  =====  ==============================================

The probability bus is 33 bits wide with ``ROWS_IN_FLIGHT`` = 1 and 65 bits
with 2. The package ``attn_tile_pkg`` gives the widths (``CTL_WIDTH``,
``PROB_BUS_WIDTH``, ``CHAIN_WIDTH``) and the field positions. Lane 3 of
``key_out`` and ``val_out`` is driven low. At the far tile the top ties
``part_in`` low and wires ``chain_out`` back into ``store_in``.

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

The control word travels with the key lanes, so tile *i* sees the word that
belongs to its lane. The shift field has its own timing, given in the window
schedule.

Probability bus
~~~~~~~~~~~~~~~

=========  ======  ==========================================================
bits       field   meaning
=========  ======  ==========================================================
31:0       p       probability of the first row in flight, 0 when no key
63:32      p       probability of the second row (``ROWS_IN_FLIGHT`` = 2)
32 or 64   swap    swap the active and shadow words with this probability
=========  ======  ==========================================================

Both buses are broadcast. Each tile registers them once and uses its own
register, and the probability bus has a second register without a reset that
drives the outer edge, so that the register feeding the value multipliers
drives no port.

Pipeline
~~~~~~~~

===================  =================================================================
stage                work
===================  =================================================================
pass registers       every bus that crosses the tile, one register each (two for the
                     probability bus)
dot 1                query row from a one-hot select, radix-4 Booth terms of the
                     eight products, each product reduced to two terms
dot 2                the sixteen terms reduced to two
dot 3                19-bit add, the partial on ``part_out`` lane 0
value 1              Booth terms of ``p * v`` for the eight values in carry-save form
value 2              40-bit products
value 3              accumulate in 20-bit segments
===================  =================================================================

The query bank holds two banks (group parity) of four rows of eight INT8
elements. Each row is a register behind its own clock gate, written from key
lane 0 when the control word carries a query beat. The select of the row in
use is decoded from ``ctl_in`` one cycle ahead, because it reaches every bit
of the bank.

Each accumulator keeps two 20-bit low segments and the high 14 bits apart,
with one pending carry for each low segment. In the accumulate stage each
segment adds its slice of the product and the carry that the segment below
produced one cycle earlier, and the high bits add the pending carry and the
sign of the previous product. No add in that stage is wider than 20 bits.
At a swap the pending carries of the finished row are settled into the
shadow word, so the word on the chain is always the plain 54-bit sum, and
the next row's first add starts from the shadow word with no carry pending.

The shadow words sit behind one clock gate that opens for a swap, a shift
and the reset, which clears them. The accumulators have no reset, because the
first swap after a reset starts them from the cleared shadow words.

Files
~~~~~

The tile is built from ``attn_pkg.sv``, ``attn_tile_pkg.sv``,
``attn_clock_gate.sv``, ``attn_tile_reduce.sv``, ``attn_tile_dot.sv``,
``attn_tile_query_bank.sv``, ``attn_tile_booth.sv``,
``attn_tile_accumulator.sv`` and ``attn_tile.sv``, in that order.

Center block
------------

``attn_array_control`` holds the instances below. ``attn_input``, the ten
key, value and scale SRAM wrappers and ``attn_output`` sit beside it in
``attn_top``. Its own files are ``attn_sequencer.sv``, ``attn_exchange.sv``,
``attn_denominators.sv``, ``attn_lane_align.sv``,
``attn_accumulator_store.sv`` and ``attn_array_control.sv``, after the
packages, the probability unit and the divider.

================  ========================  ==============================================
instance          module                    contents
================  ========================  ==============================================
u_sequencer       attn_sequencer            windows, chunks, query beats, credits
u_west_align      attn_lane_align           west partial lanes to one cycle
u_east_align      attn_lane_align           east partial lanes to one cycle
u_prob            attn_prob_unit            score, cap, tanh and exp
u_denominators    attn_denominators         two sets of four 47-bit sums
u_exchange        attn_exchange             window timeline, chain, stores, loads, drain
u_store           attn_accumulator_store    ``u_acc_west`` (bank 0), ``u_acc_east`` (bank 1)
u_divider         attn_bf16_divider         drain quotients
================  ========================  ==============================================

Ports
~~~~~

========================  =====  ======  =============================================
port                      dir    width   meaning
========================  =====  ======  =============================================
clk, rst_n                in     1       core clock and reset
chunk_ready               in     2       buffer b holds a whole chunk
chunk_first, chunk_last   in     2       the chunk in buffer b starts or ends a group
chunk_taken               out    2       pulse, the chunk in buffer b starts
credit_request            out    2       pulse, 7 (6) cycles before b's last key read
key_reads_done            out    2       pulse in the cycle of b's last key read
value_reads_done          out    2       pulse in the cycle of b's last value read
query_valid               in     1       a query beat is offered
query_data                in     256     query beat
query_scale               in     10      its block exponent
query_index               in     3       row * 2 + half
query_ready               out    1       the beat is taken when valid is high too
key_rd_en                 out    2       read K low, K high and scale of buffer b
key_rd_addr               out    6       key row
key_lo_rd_data            in     2x256   read data of K low, index = buffer
key_hi_rd_data            in     2x256   read data of K high
scale_rd_data             in     2x21    read data of the scale store
value_rd_en               out    2       read V low and V high of buffer b
value_rd_addr             out    6       key row
value_lo_rd_data          in     2x256   read data of V low
value_hi_rd_data          in     2x256   read data of V high
cfg_inv_cap               in     25      core copy of 1/cap
cfg_cap_log2e             in     24      core copy of cap log2(e)
west_ctl, east_ctl        out    5       to ``ctl_in`` of w0 and e0
west_key, east_key        out    256     to ``key_in``
west_val, east_val        out    256     to ``val_in``
west_prob, east_prob      out    33/65   to ``prob_in``
west_chain, east_chain    out    54      to ``chain_in``
west_part, east_part      in     76      from ``part_out`` of w0 and e0
west_store, east_store    in     54      from ``store_out`` of w0 and e0
drain_ready               in     1       the output can take a pair of quotients
drain_issue               out    1       pulse, a pair enters the drain pipeline
quotient_valid            out    1       a quotient for ``attn_output``
quotient                  out    16      BF16 quotient in drain order
quotient_last             out    1       the group's last quotient
========================  =====  ======  =============================================

Issue pipeline
--------------

The sequencer issues one (row, key) pair a cycle. The table counts cycles
from the cycle *s* in which the key row's read is requested.

==========  ==================================================================
cycle       event
==========  ==================================================================
s           ``key_rd_en``, key and scale read requests
s+2         key halves on ``key_in`` of w0 and e0, control word on ``ctl_in``
s+3+i       key in tile *i*'s lane register
s+6+i       tile *i*'s partial on its ``part_out`` lane 0
s+6+2i      tile *i*'s partial reaches the center on lane *i*
s+12        aligned partials and the pair's tag at ``attn_prob_unit``
s+32        ``value_rd_en``, value read request
s+33        ``out_p``
s+34        p and the value row on ``prob_in`` and ``val_in`` of w0 and e0
s+35+i      p and the value row in tile *i*'s registers
==========  ==================================================================

The value read delay is 32 cycles, the key-read-to-probability depth at the
center (34) less the value's own read stages (2). The far tile holds p 38
cycles after its key read, inside the specification's 40. A unit simulation
measured 38 from the first key read to the far tile's probability register.
With ``ROWS_IN_FLIGHT`` = 2 the second row's p comes one cycle after the
first, both leave together, and the numbers are one higher: value delay 33,
depth 39.

The tag that travels with a pair holds its row, key, group parity, whether
its chunk starts a group and whether it is the window's first key. The mask
bit and the four exponents travel beside it. The query exponents are read
from the center's set of eight for the pair's parity and row when the pair
is issued, so a later query beat cannot change them in flight.

An RTL assertion in ``attn_array_control`` checks in every cycle in which a
probability leaves the center that the value row leaving with it has the
same key index. A second one checks the depth of 38 against the limit of 40.

Windows
-------

A window is the run of issue slots of one row, 64 slots with
``ROWS_IN_FLIGHT`` = 1 and 128 with 2. A window starts only in an even cycle
of a free-running phase bit and only 64 (or 128) cycles after the previous
one. Its first slot is cycle *t*. A query beat may take any slot, and the
keys after it move one cycle later. Everything below is timed from *t*,
whether or not the window issues keys.

==============  ================================================================
cycle           event
==============  ================================================================
t .. t+63       keys 0 to 63 of the window's row, one a slot
t+34            swap marker on the probability bus
t+38+i          tile *i* holds the swapped words
t+37+2k         shift bit in the center's control word, k = 0 .. 31
t+39+i+2k       tile *i*'s shadow words after shift k
t+36+2k         load read request of word k, both banks
t+38+2k         word k on ``chain_in`` of w0 and e0
t+47+2k         store write request of word k, both banks
==============  ================================================================

The time from a load read to the store write in the same step is 11 cycles
for every word, because every word goes out along the chain and comes back on
the store bus. The offset is odd, so loads and drain reads use even
cycles and stores use odd cycles. Both banks are read in the read phase and
written in the write phase. A bank therefore never sees a read and a write
in one cycle, whatever gaps or pauses come in between. With two rows in
flight the chain is 64 words long, the train of shifts, loads and stores is
64 steps, and the read phase is odd.

Word k is the word at chain position 31 - k, counted from the inner end of
tile w0 (e0). Position *p* is tile *p* / 8, dimension *p* mod 8, so word k is
stored at and loaded from address ``{row, 31 - k}``. With two rows in flight a
tile holds 16 positions, the first row's eight words nearer the center, and
word k's address is ``{row pair + set, tile * 8 + dimension}``.

Exchange rows
~~~~~~~~~~~~~

With one row in flight the window of row *r* stores row *r* - 1 (the row just
finished) and loads row *r* + 1 for the next window. The window of row 3
loads row 0 of the next chunk, and the window of row 0 stores row 3 of the
previous chunk. A load is zero, with no memory read, when the loaded row
belongs to a group's first chunk. The first window after a reset stores
nothing, because the cleared shadow words start the first row.

With two rows in flight all four rows stay in the tile. Every window swaps,
but only these windows exchange: a group's first window, which stores the
previous group's rows 2 and 3 and loads zeros, and the last window of a
group's last chunk, which stores rows 0 and 1 and loads zeros.

When a group's last chunk ends and no chunk is ready, the sequencer runs one
window without keys once the drain has read every stored row. That window
swaps and stores row 3 (rows 2 and 3 with two in flight) and loads zeros.

Drain
-----

The drain reads the accumulator banks in the read phase in every cycle that
no load uses, one pair a read: the west word (dimension *p*) and the east
word (dimension 32 + *p*) at address ``{row, p}``, *p* from 0 to 31, rows 0
to 3, groups in order. The finished rows fall into the zero-load windows: row
0 in the last window of a group's final chunk and rows 1 to 3 in the first
three windows of the next group.

=====  ===========================================================
cycle  event
=====  ===========================================================
x-1    ``drain_issue`` while ``drain_ready`` is high
x      read request of both banks
x+2    west word and its row's denominator at the divider
x+3    east word at the divider
=====  ===========================================================

The second quotient therefore reaches ``attn_output`` ``DIV_LATENCY`` + 4
cycles after ``drain_issue``, which is ``attn_center_pkg::DRAIN_PIPE_DEPTH``.
The denominator is that of the row's own group parity.

A row becomes ready to drain when the store of its last word in the group's
last chunk is written. A window whose stores would write over such a row
does not start until the drain has read all of it. A window that loads from
memory starts only when the drain reads still to go fit in the free read
slots before its first load (18 slots). In the normal flow this costs no cycle. Under output
backpressure the window waits, and if the output stalls again after the
window has started, its loads keep the port and the drain goes on in the
next free slot. A drain paused by ``drain_ready`` resumes in the read phase
only.

Denominators
~~~~~~~~~~~~

``attn_denominators`` keeps two sets of four 47-bit sums, one for each group
parity. The first key of a row in a group's first chunk restarts the row's
sum. A group does not start while any row of its parity's set still waits for
the drain.

Queries, chunks and credits
---------------------------

Query beats go out on the key lanes of their side (half 0 west, half 1 east)
and take one issue slot each. With two rows in flight a beat never splits the
two slots of one key. The sequencer takes a beat only when:

- the query bank of the beat's group parity is free, which it becomes when
  the group two before has issued its last key, and
- no credit is out for a buffer whose last key read has not happened, while
  the other buffer's chunk is complete. A beat that comes while the other
  buffer is still being filled belongs to that chunk, and nothing waits
  behind it, so it is taken to keep the skid buffer from filling.

A group's first window starts only when all eight of its beats are in.

``chunk_taken[b]`` pulses in the first slot of a chunk. ``credit_request[b]``
pulses 7 cycles (``CREDIT_TO_WRITE`` + ``SKID_DEPTH``) before the cycle of the
chunk's last key read, and ``key_reads_done[b]`` pulses in that cycle. With
two rows in flight the lead is 6 cycles, because the first query beat of the
credited chunk cannot take the second slot of the last key and so comes one
cycle later. The
sequencer takes no query beat between the two in the case above, so the lead
is exact. ``value_reads_done[b]`` pulses in the cycle of the chunk's last
value read. The next chunk starts in the slot after the previous chunk's
last key when it is ready.

A group's first window copies the core's configuration (``cfg_inv_cap``,
``cfg_cap_log2e``) into the applied copy of the group's parity, which the
probability unit reads by each pair's parity.

Throughput
~~~~~~~~~~

A unit simulation of the control block with eight tiles and behavioural
buffers measured these starts from one chunk to the next with the output
always ready.

===========================================  ===========  ===========
case                                         1 in flight  2 in flight
===========================================  ===========  ===========
chunk that continues a group                 256          256
first chunk of a group (eight query slots)   264          264
one-chunk groups back to back                264          304
===========================================  ===========  ===========

With two rows in flight a one-chunk group must wait for the previous group
but one to drain rows 2 and 3, because its first window writes over them.
A simulation of ``attn_top`` with the reference model's cases gave the same
starts with both settings, and its outputs matched the expected beats with
and without output backpressure.

Assertions
----------

===========================  ===================================================================
module                       checks
===========================  ===================================================================
attn_tile_accumulator        a swap never comes in the same cycle as a shift
attn_exchange                loads and stores never share a cycle, stores use the write phase
                             and loads the read phase, a finished row never lands on an
                             undrained location
attn_sequencer               a chunk continues its group or starts a new one
attn_array_control           the value row leaving with every probability has its key index,
                             and the far tile's depth is at most 40
attn_sram_128x64             no read and write request in one cycle (in the wrapper)
===========================  ===================================================================

Trial synthesis
---------------

The tile was synthesised alone with Yosys (``synth -flatten -noabc -booth``
with the kit's Kogge-Stone adder map, then ``abc -D 900``) on the SS NLDM
libraries of one threshold voltage at a time, and its register-to-register
paths were timed with OpenSTA at 941 ps with 30 ps uncertainty, ideal clocks
and no wire load. These are estimates before placement.

================  =======  ======================  ==================================
rows in flight    cells    worst path, LVT         worst path, RVT
================  =======  ======================  ==================================
1                 19,952   719 ps, slack 185 ps    964 ps, slack -62 ps
2                 34,537   742 ps, slack 162 ps    985 ps, slack -83 ps
================  =======  ======================  ==================================

The worst RVT path is the swap's settle of a pending carry into the shadow
word. With ``abc -D 750`` it came down to 911 ps (slack -8 ps) with one row in
flight. All LVT paths meet with room for wires and derating, and the flow
maps with LVT first. One row in flight is nearer the planned 24,000 cells a
tile, so ``ROWS_IN_FLIGHT`` stays at 1.
