Millrace-ATTN interface
=======================

This is what you see at the ports and registers of ``attn_top``. It is
complete enough to verify the block from. Times are in cycles of the clock
named with each port.

Ports
-----

=====================  =====  =====  ===========  ============================================
port                   dir    width  clock        meaning
=====================  =====  =====  ===========  ============================================
clk                    in     1                   core clock, any period from 941 ps to 10 ns
ring_clk               in     1                   register ring clock
rst_n                  in     1      async        core reset, active low
ring_rst_n             in     1      async        ring reset, active low
scan_en                in     1      static       scan shift enable
test_mode              in     1      static       test mode, holds clock gates on
in_valid               in     1      clk          a beat is on the stream
in_kind                in     2      clk          0 query, 1 key, 2 masked key, 3 value
in_last                in     1      clk          final beat of a group
in_data                in     256    clk          32 INT8 elements, element j in bits 8j+7:8j
in_scale               in     16     clk          block exponent of a query or key beat in 9:0
in_credit              out    1      clk          one-cycle pulse: one chunk buffer is free
out_valid              out    1      clk          an output beat is offered
out_last               out    1      clk          final beat of a group
out_data               out    128    clk          eight BF16 elements
out_ready              in     1      clk          the receiver takes the beat
ring_in_valid          in     1      ring_clk     a ring frame arrives
ring_in_data           in     48     ring_clk     ring frame
ring_out_valid         out    1      ring_clk     a ring frame leaves
ring_out_data          out    48     ring_clk     ring frame
scan_in                in     9      clk, ring    chain inputs, 8 core and 1 ring (bit 8)
scan_out               out    9      clk, ring    chain outputs, low while scan_en is low
=====================  =====  =====  ===========  ============================================

``in_scale[15:10]`` is ignored. ``in_scale`` is ignored on value beats.

Input stream
------------

A beat is transferred in every cycle in which ``in_valid`` is high; the stream
has no ready. A group is eight query beats (row 0 low half, row 0 high half,
row 1 low half and so on to row 3 high half), then one or more chunks. A chunk
is 128 key beats (key 0 low half, key 0 high half, key 1 low half and so on),
then 128 value beats in the same order. ``in_last`` is set on the final value
beat of the group's last chunk.

A key is masked when either of its two beats has ``in_kind`` = 2. A masked key
adds nothing to the outputs or the denominators. A group's last chunk is padded
to 64 keys with masked keys.

The engine classifies beats by their position, not by ``in_kind``. A beat whose
kind does not match its position sets ``kind_error`` and is used as its
position says (a key position treats kind 2 as masked and any other kind as a
key). ``in_last`` on a beat that is not the final value beat of a chunk sets
``last_error`` and is ignored. A group then ends at the first final value beat
that carries ``in_last``.

Credits
-------

One pulse on ``in_credit`` grants one chunk: 256 beats, and eight query beats
ahead of them when the chunk starts a group. The sender starts from zero
credits at every core reset. The engine pulses two credits once the core reset
has reached the farthest tile and the first configuration copy has arrived.
It ignores ``in_valid`` until then.

The sender may send a granted chunk's beats at any rate up to one a cycle,
from the cycle after the pulse on. A credit is returned a fixed lead before
the buffer's last key read, so a sender that answers every credit within four
cycles keeps the stream at 256 cycles a chunk. Beats that arrive before the
buffer is free wait in a four-beat skid buffer. A sender that sends beats
without a credit sets ``overrun_error``; such beats are dropped.

Output
------

``out_valid``, ``out_last`` and ``out_data`` follow the usual valid/ready rule:
a beat is transferred in a cycle in which ``out_valid`` and ``out_ready`` are
both high, and an offered beat is held unchanged until it is taken. Beats leave
in group order and, within a group, in the order given in the specification.
With ``out_ready`` high, a group's ``out_last`` is offered within 1,000 ``clk``
cycles of its final input beat. Low ``out_ready`` at any point of the schedule
only delays the outputs and never changes a value. The drain of a finished
group shares the accumulator memories with the next group's exchange, so a
drain that falls behind delays the next group's first window that needs memory
loads by as many cycles as the drain is late, and the input stream with it.
With one row in flight, back-to-back one-chunk groups take 264 cycles each and
lose nothing to an output stall of up to 48 cycles a group. A longer stall can
delay them by more than its length. With two rows in flight they take 304
cycles each, and any stall can delay them.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``, one frame a cycle. A frame is 48
bits:

=======  ========  ===================================================
bits     field     meaning
=======  ========  ===================================================
47:46    kind      0 write request, 1 read request, 2 response, 3 other
45:40    hops      number of nodes still to pass
39:32    address   register address
31:0     data      write data, or read data in a response
=======  ========  ===================================================

A request with ``hops`` = 0 is for this node. The node acts on it and sends a
response in its place, with ``hops`` = 0, the same address and the register's
value after the access. A request with ``hops`` > 0 leaves with ``hops`` less
one. Responses and kind 3 pass unchanged. Every frame leaves one ``ring_clk``
cycle after it arrives. A read or write of an unused address gives a response
with data 0 and changes nothing.

Registers
---------

============  ======  ======  ============  ==========================================
address       name    access  reset         meaning
============  ======  ======  ============  ==========================================
0x00          ID      R       0x4D415454    block identifier
0x01          CAP     RW      0x00005000    cap, 12 fraction bits, 0x1000 to 0xA000
0x02          STATUS  R/W1C   0             flags, below
0x03          GROUPS  R       0             groups completed since core reset, 16 bits
============  ======  ======  ============  ==========================================

A write to CAP outside 0x1000 to 0xA000 (1.0 to 10.0) leaves CAP unchanged and
sets ``cap_error``. A write to ID, to GROUPS or to a STATUS bit other than 1
changes nothing. Bits that no field defines read 0.

=====  ==============  ==========================================================
bit    flag            set by
=====  ==============  ==========================================================
0      core_ready      core out of reset, configuration copy in place (read only)
1      cap_error       rejected CAP write (ring domain, cleared by writing 1)
8      early_error     beat before the first credits (sets no other flag)
9      overrun_error   beat without a credit
10     kind_error      beat kind does not match its position
11     last_error      in_last on a beat that cannot end a group
=====  ==============  ==========================================================

Bits 8 to 11 are kept in the core domain and cleared only by a core reset.
STATUS bits 8 to 11 and GROUPS show the core's values as of the last handshake,
at most ``T_cfg`` ring cycles old. After a ring reset they read 0 until the
first handshake. During a core reset the core takes no configuration copy and
sends no new status. ``core_ready`` then reads 0, because the ring node sees
the core reset through a synchroniser of its own, while bits 8 to 11 and GROUPS
keep the values that the core sent before the reset until the first handshake
after it. GROUPS counts the beats with ``out_last`` that have been taken, and
wraps at 2^16.

Configuration copy
------------------

The core keeps a copy of CAP and of the two values derived from it
(1/cap and cap log2(e)), which the ring node sends through a continuous
request and acknowledge handshake. A CAP write whose response has left the
node reaches the core copy within ``T_cfg`` = 64 ``ring_clk`` cycles. A group
takes the core copy when its first key is issued. Seen from the ports, every
group whose first query beat is sent after the write's response plus
``T_cfg`` uses the new cap, and every group whose ``out_last`` was taken
before the write uses the old one. A group in between may use either.

Resets
------

=============  ============================  ==================================
reset          minimum length                what it does alone
=============  ============================  ==================================
rst_n          16 clk cycles                 clears the core, the tiles, the
                                             credits, the skid buffer and the
                                             output; discards all groups
ring_rst_n     8 ring_clk cycles             clears the ring node and CAP to
                                             its reset value; frames in the
                                             node are lost
=============  ============================  ==================================

``rst_n`` acts at the fourth ``clk`` edge after it falls. Until then the ports
work as before. From that edge ``in_credit`` and ``out_valid`` are low and
input beats are ignored. After the core reset the engine pulses its first two
credits only when a fresh configuration copy has arrived from the ring
domain, that is, a copy that the ring node sent after ``rst_n`` rose. A copy
whose handshake was under way when the core reset began is never used. If
``rst_n`` rises while ``ring_rst_n`` is asserted, or before the second
``ring_clk`` edge after ``ring_rst_n`` rises, the first credits therefore come
only after the ring node has left its reset. The first credits come within
2 ``T_cfg`` ring cycles after ``rst_n`` rises, or after ``ring_rst_n`` rises
where that is later.

``ring_rst_n`` acts at the third ``ring_clk`` edge after it falls. Frames taken
at the first two edges are still handled and leave one cycle later. From the
third edge the node takes no frame and ``ring_out_valid`` is low until the
reset ends. A ring reset alone leaves running groups alone: the core keeps its
copy until the handshake delivers the reset CAP value. Both resets may be
asserted together, in any order, for at least their minimum lengths, from any
state.

Every beat sent before the first credit is ignored, the beat in the first cycle
after ``rst_n`` rises too. Beats taken at the fourth ``clk`` edge after
``rst_n`` rises or later also set ``early_error``. Those taken at the first
three edges set nothing. A ring frame that arrives at either of the first two
``ring_clk`` edges after ``ring_rst_n`` rises is lost, because the node's reset
is still held by its synchroniser. Later frames are handled. ``out_data`` and
``ring_out_data`` carry no meaning while ``out_valid`` and ``ring_out_valid``
are low.
