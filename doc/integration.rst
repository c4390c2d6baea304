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
u_tile_w0 .. w3        attn_tile                  west tiles, dimensions 0 to 31
u_tile_e0 .. e3        attn_tile                  east tiles, dimensions 32 to 63
=====================  =========================  ==========================================

Each SRAM wrapper holds its macro as ``u_macro`` (for example
``u_kv_k_lo_ping.u_macro``, a ``fakeram7_64x256``).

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
description defines, and written into a four-beat skid buffer. A beat passes
the buffer in the same cycle when nothing is held and its destination is
free. Keys, values and scale words go to one shared write register that
drives the write ports of all ten macros, and query beats go to a query
register that the sequencer takes with a valid and ready handshake.

A beat is held at the head of the skid buffer while its destination is busy.
A key beat waits until the sequencer has made the last key read of the
chunk in its buffer, a value beat until the last value read, and a query
beat until the sequencer takes the one before it.

Credit timing
~~~~~~~~~~~~~

=====  =============================================================
cycle  event
=====  =============================================================
R      ``credit_request[b]`` from the sequencer
R+1    ``in_credit`` is high
R+2    the sender's first beat is on the pins
R+3    the beat is in the pin register, decoded and past the skid buffer
R+4    the beat is written into its macro
=====  =============================================================

The shortest credit-to-write time is therefore 3 cycles from the
``in_credit`` pulse and 4 cycles from ``credit_request``
(``attn_pkg::CREDIT_TO_WRITE`` = 3). A beat held for buffer ``b`` is written
in the cycle after ``key_reads_done[b]`` (or ``value_reads_done[b]``) is
high, so the done pulse may come in the cycle of the last read itself.

The skid buffer holds four beats. With ``credit_request[b]`` raised 7 cycles
(``CREDIT_TO_WRITE + SKID_DEPTH``) before the cycle of buffer ``b``'s last
key read, and ``key_reads_done[b]`` in that same cycle, a sender that
answers at once fills the buffer exactly, and a sender that answers four
cycles late writes its first beat in the first free cycle. The sender's
chunk then takes 256 cycles either way. The unit testbench measured both
cases, and one cycle more of lead overflowed the buffer.

Credit pulses are one cycle long and are always separated by at least one
low cycle. The first two are sent once ``reset_done`` from the reset spine
and ``cfg_ready`` from the configuration receiver are both high.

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

Reset spine
-----------

``rst_n`` passes ``u_core_reset_sync`` and then ``u_reset_spine``, whose
stages run along the south spine under the tiles. Every stage is a plain
register, so a reset is both applied and released along the same path.

=====  ===================================================================
cycle  after the synchroniser's output changes
=====  ===================================================================
1      the center logic and tiles w0 and e0
2      tiles w1 and e1
3      tiles w2 and e2
4      tiles w3 and e3
5      ``reset_done``, which lets ``u_input`` grant the first credits
=====  ===================================================================

With the two synchroniser stages, the center leaves reset 3 clk cycles after
``rst_n`` rises and the far tiles 6 cycles after it, well inside the 16-cycle
minimum. In the same way ``in_credit`` and ``out_valid`` fall within 3 cycles
after ``rst_n`` falls.
