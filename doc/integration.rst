Millrace-ATTN integration
=========================

``attn_top`` joins eight ``attn_tile`` partitions to the center logic and
its twelve SRAMs. The tiles sit in one row, four on each side of the center,
and every bus between them is registered once in each tile. This document
gives you the hierarchy and instance names that the flow and the testbench
refer to, the connections at the ends of each tile row, the reset spine, and
the input stream's timing against the sequencer.

Hierarchy
---------

=====================  =========================  ==========================================
instance               module                     contents
=====================  =========================  ==========================================
u_core_reset_sync      attn_sync                  two-flop synchroniser of ``rst_n``
u_ring_reset_sync      attn_sync                  two-flop synchroniser of ``ring_rst_n``
u_reset_spine          attn_reset_pipeline        core reset stages for the center and tiles
u_input                attn_input                 pin registers, beat decode, skid buffer,
                                                  chunk fill, credits, error flags
u_kv_k_lo_ping         attn_sram_64x256           keys, dimensions 0 to 31, buffer 0
u_kv_k_lo_pong         attn_sram_64x256           keys, dimensions 0 to 31, buffer 1
u_kv_k_hi_ping         attn_sram_64x256           keys, dimensions 32 to 63, buffer 0
u_kv_k_hi_pong         attn_sram_64x256           keys, dimensions 32 to 63, buffer 1
u_kv_v_lo_ping         attn_sram_64x256           values, dimensions 0 to 31, buffer 0
u_kv_v_lo_pong         attn_sram_64x256           values, dimensions 0 to 31, buffer 1
u_kv_v_hi_ping         attn_sram_64x256           values, dimensions 32 to 63, buffer 0
u_kv_v_hi_pong         attn_sram_64x256           values, dimensions 32 to 63, buffer 1
u_scale_ping           attn_sram_64x21            key exponents and mask, buffer 0
u_scale_pong           attn_sram_64x21            key exponents and mask, buffer 1
u_array                attn_array_control         sequencer, lane alignment, probability
                                                  unit, denominators, exchange, divider
u_array.u_store        attn_accumulator_store     the two accumulator banks
  .u_acc_west          attn_sram_128x64           bank 0, west accumulator words
  .u_acc_east          attn_sram_128x64           bank 1, east accumulator words
u_output               attn_output                beat assembly and output FIFO
u_config               attn_config_receiver       core end of the configuration handshake
u_ring_node            attn_ring_node             register ring node on ``ring_clk``
u_tile_w0 .. w3        attn_tile                  west tiles, dimensions 0 to 31
u_tile_e0 .. e3        attn_tile                  east tiles, dimensions 32 to 63
=====================  =========================  ==========================================

Each SRAM wrapper holds its macro as ``u_macro`` (for example
``u_kv_k_lo_ping.u_macro``, a ``fakeram7_64x256``, and
``u_array.u_store.u_acc_west.u_macro``, a ``fakeram7_128x64``).

Tile rows
---------

Each side is one chain of four tiles, numbered outward from the center. The
center drives the inner edge of tile 0 and each tile's outer edge drives the
inner edge of the next. The west row carries dimensions 0 to 31 (the low
halves of the key and value rows), the east row dimensions 32 to 63.

=============  ================================  ================================
tile pins      tile 0 is joined to               tile i (1 to 3) is joined to
=============  ================================  ================================
outward in     ``u_array`` side outputs          outward outputs of tile i-1
inward out     ``u_array`` side inputs           inward inputs of tile i-1
rst_n          spine stage 0 of its side         spine stage i of its side
scan_in        tied low                          tied low
=============  ================================  ================================

The outward inputs are ``ctl_in``, ``key_in``, ``val_in``, ``prob_in`` and
``chain_in``, matched by the outputs ``ctl_out`` to ``chain_out`` on the
outer edge. The inward outputs are ``part_out`` and ``store_out``, matched
by the inputs ``part_in`` and ``store_in``. On ``u_array`` the side buses are
``west_ctl``, ``west_key``, ``west_val``, ``west_prob``, ``west_chain``,
``west_part`` and ``west_store``, and the same with ``east_``.

At the far tile (``u_tile_w3`` and ``u_tile_e3``) ``part_in`` is tied low and
``store_in`` is driven by the tile's own ``chain_out``, so the shadow chain
turns back on the store bus. The far tile's ``ctl_out``, ``key_out``,
``val_out`` and ``prob_out`` are left without loads. ``scan_out`` of every
tile and of the top is tied low in the RTL, and the flow stitches the chains
(west tiles, center, east tiles) after placement. The stitched ``scan_out``
is gated by ``scan_en``, so it stays low in the functional mode at both
levels.

SRAM wrappers
-------------

A wrapper has separate read and write requests and merges them onto the
macro's single port. The write request wins the address, and an immediate
assertion fails in any cycle in which both are requested. Read data appears
on ``rd_data`` in the cycle after ``rd_en``, as the macro's Liberty times
it, and is undefined after a write or an idle cycle.

=========  =====  ==============================  ============================
port       dir    width                           meaning
=========  =====  ==============================  ============================
clk        in     1                               core clock
rd_en      in     1                               read request
rd_addr    in     6 (7 for 128x64)                read address
wr_en      in     1                               write request
wr_addr    in     6 (7 for 128x64)                write address
wr_data    in     256, 21 or 64                   write data
rd_data    out    256, 21 or 64                   read data, one cycle after rd_en
=========  =====  ==============================  ============================

Key row ``k`` of a chunk lies at address ``k``: its first beat (dimensions 0
to 31) in the low macro and its second beat in the high macro of the
chunk's buffer. Values are stored the same way. The scale word at address
``k`` is ``{mask, ek_hi[9:0], ek_lo[9:0]}``, where the mask is set when
either beat of the key had ``in_kind`` = 2. It is written with the key's
second beat.

The simulation models of the three macros are in ``rtl/models``. They write
plainly, where the kit's model of the 64x21 macro ORs new data into the old.

Input stream
------------

The input stream enters ``u_input`` through one register on every pin. The
beat is then classified by its position in the group, as the interface
description defines, and moves into the head register of the skid buffer.
Behind the head register, four more entries hold beats that arrive while the
head waits. Keys, values and scale words leave the head for one shared write
register that drives the write ports of all ten macros, and query beats
leave it for a query register that the sequencer takes with a valid and
ready handshake.

The head waits while its destination is busy. A key beat waits until the
sequencer has made the last key read of the chunk in its buffer, a value beat
until the last value read, and a query beat until the sequencer takes the
one before it.

Credit timing
~~~~~~~~~~~~~

=====  =============================================================
cycle  event
=====  =============================================================
R      ``credit_request[b]`` from the sequencer
R+1    ``in_credit`` is high
R+2    the sender's first beat is on the pins
R+3    the beat is in the pin register and is decoded
R+4    the beat is in the head register
R+5    the beat is written into its macro
=====  =============================================================

The shortest credit-to-write time is therefore 4 cycles from the
``in_credit`` pulse and 5 cycles from ``credit_request``
(``attn_pkg::CREDIT_TO_WRITE`` = 4). A beat held for buffer ``b`` is written
in the cycle after ``key_reads_done[b]`` (or ``value_reads_done[b]``) is
high, so the done pulse may come in the cycle of the last read itself.

The sequencer raises ``credit_request[b]`` 8 cycles
(``CREDIT_TO_WRITE + SKID_DEPTH``) before the cycle of buffer ``b``'s last
key read, and ``key_reads_done[b]`` in that same cycle. A sender that answers
at once then fills the four skid entries exactly, and a sender that answers
four cycles late has its first beat in the head register in that cycle and
writes it in the first free cycle. Either way the chunk takes 256 cycles of
the stream. A credit one cycle earlier would overflow the skid buffer, and a
sender five cycles late delays the chunk by one cycle.

Credit pulses are one cycle long and are always separated by at least one
low cycle. The first two are sent once ``reset_done`` from the reset spine
and ``cfg_ready`` from the configuration receiver are both high.

Connections to the sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ====  =====  ==========================================
signal                   from  width  meaning
=======================  ====  =====  ==========================================
chunk_ready              in    2      all 256 beats of buffer b are written
chunk_first              in    2      the chunk in buffer b starts a group
chunk_last               in    2      the chunk in buffer b ends a group
chunk_taken              seq   2      one-cycle pulse, the sequencer starts b
credit_request           seq   2      one-cycle pulse, return a credit for b
key_reads_done           seq   2      one-cycle pulse with b's last key read
value_reads_done         seq   2      one-cycle pulse with b's last value read
query_valid              in    1      a query beat is offered
query_data               in    256    the query beat's elements
query_scale              in    10     the query beat's block exponent
query_index              in    3      row * 2 + half
query_ready              seq   1      the sequencer takes the offered beat
key_rd_en, value_rd_en   seq   2      read request to buffer b's macros
key_rd_addr              seq   6      key row address, shared by both buffers
value_rd_addr            seq   6      value row address, shared by both buffers
=======================  ====  =====  ==========================================

``in`` is ``u_input`` and ``seq`` is ``u_array``. ``key_rd_en[b]`` reads the
low and high key macros and the scale macro of buffer ``b`` together. The
write ports of the ten macros are driven by ``u_input`` alone:
``key_lo_wr_en``, ``key_hi_wr_en``, ``value_lo_wr_en``, ``value_hi_wr_en``
and ``scale_wr_en`` (one bit per buffer), with the shared ``kv_wr_addr`` and
``kv_wr_data`` and the scale macros' own ``scale_wr_addr`` and
``scale_wr_data``.

Chunk status
~~~~~~~~~~~~

``chunk_ready[b]`` rises in the cycle in which the last value beat of the
chunk is written, together with ``chunk_first[b]`` (the chunk starts a group)
and ``chunk_last[b]`` (the chunk ends a group). All three hold until the
sequencer pulses ``chunk_taken[b]``, which also marks buffer ``b`` busy for
key and value writes until its done pulses.

Error flags
~~~~~~~~~~~

The four flags of the interface description are set in ``u_input`` and kept
until the core reset. A beat that finds the skid buffer full is dropped and
sets ``overrun_error``, the same as a beat without a credit. A sender that
keeps to its credits never fills the buffer.

Configuration and status
------------------------

The ring node (``u_ring_node``, on ``ring_clk``) and the configuration
receiver (``u_config``, on ``clk``) exchange the configuration copy and the
core's status through their request and acknowledge handshake. The top only
wires them together and supplies the status.

================  ======================================================
status input      driven by
================  ======================================================
errors[3:0]       ``{last_error, kind_error, overrun_error, early_error}``
                  from ``u_input``, so bit ``i`` becomes STATUS bit
                  ``8 + i``
groups[15:0]      a counter in the top, cleared by the core reset and
                  stepped by each ``group_done`` pulse of ``u_output``
core_ready        ``u_input``, high from the first credits to the next
                  core reset (STATUS bit 0)
================  ======================================================

``core_ready`` is a register in the core domain, and the ring node
synchronises it. ``cfg_inv_cap`` and ``cfg_cap_log2e`` go from ``u_config``
to ``u_array``, which copies them into the applied copy of a group's parity
when the group's first key is issued. ``cfg_cap`` has no load in the core.

Reset spine
-----------

``rst_n`` passes ``u_core_reset_sync`` and then ``u_reset_spine``, whose
stages run along the south spine under the tiles, one stage for each tile
position and side. Every stage is a plain register, so a reset is applied
and released along the same path. The east side's stages hold the reset
inverted, with an inverter at each tile's pin. With equal inputs, synthesis
had merged each east stage with its west twin, so one register drove the
resets of both far tiles, about 700 um apart (run ``top-06``). The first
west stage still equals the center's copy, and the two stay one register
beside the center. ``ring_rst_n`` passes
``u_ring_reset_sync`` on ``ring_clk`` and goes to the ring node alone.

====  ==============================================================
edge  the reset has reached
====  ==============================================================
2     the output of ``u_core_reset_sync``
3     the center's copy (``core_rst_n``) and tiles w0 and e0
4     tiles w1 and e1
5     tiles w2 and e2
6     tiles w3 and e3
7     ``reset_done``, which lets ``u_input`` grant the first credits
====  ==============================================================

Edges are rising ``clk`` edges counted from a change of ``rst_n``. Because
every flop resets synchronously, a register takes its reset value at the
edge after its reset line falls. The center's registers, ``in_credit`` and
``out_valid`` among them, are therefore cleared by edge 4, and the far tiles
leave reset at edge 7, well inside the 16-cycle minimum of ``rst_n``. The
first credits need ``cfg_ready`` as well, which the configuration receiver
raises at the second copy that it takes from the ring node after its own
reset. The first copy may come from a request that the node raised before it
saw the reset, so it only completes a round. The first credits therefore
come up to two handshake rounds after ``rst_n`` rises, 29 to 103 cycles in the
bench's core reset runs.
