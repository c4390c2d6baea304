Millrace-ATTN center units
==========================

The center turns the aligned partial scores of the tiles into probabilities,
divides the finished accumulators, packs the quotients into output beats and
keeps the register ring with its configuration copy. Each unit is a pipeline
of fixed depth with registered outputs. The arithmetic is the one given in the
specification's sections on the score, on cap, tanh and exp, and on
accumulation and output. Unit simulations matched each arithmetic unit with the
reference model bit for bit, on several hundred thousand random and edge inputs
a unit.

======================  ====================  ==========================================
module                  clock                 purpose
======================  ====================  ==========================================
attn_prob_unit          clk                   score, cap, tanh and exp of one pair a cycle
attn_bf16_divider       clk                   one correctly rounded quotient a cycle
attn_output             clk                   drain order in, row-major output beats out
attn_ring_node          ring_clk              ring frames, registers, configuration sender
attn_config_receiver    clk                   core copy of the configuration, status sender
attn_sync               either                two-flop synchroniser
attn_clock_gate         either                wrapper of the kit's ICGx1_ASAP7_75t_R
======================  ====================  ==========================================

The constants that other units need are in ``attn_center_pkg``:
``PROB_LATENCY`` = 21, ``DIV_LATENCY`` = 13 and ``DRAIN_PIPE_DEPTH`` = 17.

Probability unit
----------------

``attn_prob_unit`` takes one (row, key) pair a cycle and returns its
probability exactly ``PROB_LATENCY`` cycles later. ``in_mask``, ``in_parity``
and ``in_tag`` travel with the pair. The parity selects which of the two applied
configuration copies the pair uses, so two groups in the pipeline each keep
their own cap. A copy must not change while a pair of its parity is in the
pipeline.

==================  =====  ===========  ===================================================
port                dir    width        meaning
==================  =====  ===========  ===================================================
in_valid            in     1            a pair enters
in_mask             in     1            the key is masked, out_p is 0
in_parity           in     1            group parity, selects the configuration copy
in_tag              in     TAG_WIDTH    returned unchanged on out_tag
in_partial_lo       in     76           partials of w0 to w3, lane i in bits 19i+18:19i
in_partial_hi       in     76           partials of e0 to e3, same lanes
in_eq_lo, in_eq_hi  in     10 each      query block exponents of the row, signed
in_ek_lo, in_ek_hi  in     10 each      key block exponents, signed
cfg_inv_cap         in     2 x 25       1/cap of each parity, packed [1:0][24:0]
cfg_cap_log2e       in     2 x 24       cap log2(e) of each parity, packed [1:0][23:0]
out_valid           out    1            a probability leaves
out_p               out    32           probability, 31 fraction bits
out_tag             out    TAG_WIDTH    the pair's tag
==================  =====  ===========  ===================================================

Only ``out_valid`` and the valid pipeline are reset. The data, mask, parity and
tag registers have no reset, because ``out_valid`` qualifies them.

=====  ==================  ==================================================================
stage  unit                work
=====  ==================  ==================================================================
1      attn_score_scale    four partials of each half to a carry-save pair, exponents registered
2      attn_score_scale    half sums, a = E + 24 of each half, their difference and limits
3      attn_score_scale    align the larger half over the smaller, floor the smaller by any excess
4      attn_score_scale    exact 56-bit sum, final shift count and its overflow mask
5      attn_score_scale    shift, floor, saturate to 34 bits
6      attn_cap_multiply   s x inv_cap as a carry-save pair
7      attn_cap_multiply   carry-propagate add, drop 24 fraction bits
8      attn_tanh_unit      magnitude, saturation flag for abs(x) >= 2^27
9      attn_tanh_unit      coefficient lookup
10     attn_tanh_unit      c1 x 2^20 + c2 x u as a carry-save pair
11     attn_tanh_unit      slope c1 + m1
12     attn_tanh_unit      c0 x 2^20 + slope x u as a carry-save pair
13     attn_tanh_unit      carry-propagate add, clamp of abs(T)
14     attn_exp_argument   cap_log2e x d as a carry-save pair
15     attn_exp_argument   carry-propagate add, z
16     attn_exp2_unit      coefficient lookup, shift count k = -n
17     attn_exp2_unit      e1 x 2^18 + e2 x u as a carry-save pair
18     attn_exp2_unit      slope e1 + m1, rounding bias 2^(k-1)
19     attn_exp2_unit      e0 x 2^18 + slope x u + bias as a carry-save pair
20     attn_exp2_unit      carry-propagate add
21     attn_exp2_unit      shift by k, even on a tie, zero for a masked key
=====  ==================  ==================================================================

Every multiplication takes two stages. ``attn_multiply_stage`` forms the
partial product rows (a signed operand enters in Baugh-Wooley form with one
constant row) and reduces them, three rows to two, to a registered carry-save
pair. The next stage adds the pair. Extra addends, such as c0 x 2^20 in the tanh
unit, join the rows of the tree. The configuration copy of each pair is
registered one cycle before the multiplier that uses it.

Exact score
~~~~~~~~~~~

The specification defines the score as one floor and one saturation of the
exact sum of both scaled halves. With a_h = E_h + 24, the unit calls the half
with the larger a the major half (a zero half is always the minor one) and lets
d = a_major - a_minor. Then::

    s = sat34(floor(T x 2^a_minor)),  T = P_major x 2^d + P_minor

For d up to 34, T has 56 bits and is formed exactly. For d > 34 the unit
replaces d by 34, a_minor by a_major - 34, and P_minor by
floor(P_minor / 2^(d - 34)). The score is unchanged by this:

* If a_major < 34, write T = 2^(d-34) x Q + r with
  Q = P_major x 2^34 + floor(P_minor / 2^(d-34)) and 0 <= r < 2^(d-34). The score
  is floor((Q + r') / 2^(34 - a_major)) with 0 <= r' < 1, and because Q is an
  integer this equals floor(Q / 2^(34 - a_major)), which is what the unit computes.
* If a_major >= 34, the major half alone is at least 2^34 in magnitude and the
  minor half is below 2^-14 of it, so the score saturates with the sign of
  P_major both before and after the replacement.

The last stage writes the result as a right shift of T x 2^34 by
34 - a_minor, clamped to [1, 90]. The score fits in 34 bits exactly when T fits
in 34 - a_minor bits, which a mask of the high bits, made in stage 3, tests
in parallel with the shift. A shift of 0 is raised to 1, which gives the same
score: T = -1 then maps to -2^33, and every other nonzero T saturates.

Cap, tanh and exp
~~~~~~~~~~~~~~~~~

The cap multiplier passes floor(s x inv_cap / 2^24) on unclamped, 35 bits
wide. The tanh unit's test for abs(x) >= 2^27 then gives the same T as the
clamp to +-(2^28 - 1) would.

The tanh unit adds c1 x 2^20 into the tree of c2 x u, so the upper bits of
that product are the slope c1 + m1. It then forms c0 x 2^20 + slope x u and
drops 20 bits once, which equals c0 + floor((c1 + m1) x u / 2^20). One
multiplier by u thus serves both c1 and m1. It returns abs(T) and the sign.
The exp2 unit computes its slope e1 + m1 and its sum the same way, with 18
fraction bits. The
exponent argument unit writes d = T - 2^31 as base + negative, where base is
abs(T), or its complement, under the top bits 11 or 10, and adds the missing
cap_log2e for a negative T as one more row of its multiplier.

The exp2 unit adds the rounding bias 2^(k-1) (half of the last kept bit, for a
shift by k) into its last multiplier tree, so the final stage only shifts. When
the dropped bits of the biased value are all zero, the original was exactly
half way, and the unit clears the lowest bit of the result, which gives round
half to even.

BF16 divider
------------

``attn_bf16_divider`` divides a signed 54-bit accumulator by an unsigned
47-bit denominator and returns the BF16 quotient, rounded to nearest even,
exactly ``DIV_LATENCY`` cycles later, one result a cycle. A zero accumulator or
denominator gives +0.0.

==================  =====  ===========  ===================================
port                dir    width        meaning
==================  =====  ===========  ===================================
in_valid            in     1            an operand pair enters
in_acc              in     54           accumulator, signed, 31 fraction bits
in_den              in     47           denominator, 31 fraction bits
in_tag              in     TAG_WIDTH    returned unchanged on out_tag
out_valid           out    1            a quotient leaves
out_q               out    16           BF16 quotient
out_tag             out    TAG_WIDTH    the operand pair's tag
==================  =====  ===========  ===================================

=====  ====================================================================================
stage  work
=====  ====================================================================================
1      abs(A) as inverse plus carry, zero test, leading zeros of l, coarse shift of abs(A)
2      fine shift of abs(A) (N), normalised l (D), exponent
3-12   one restoring step each: shift in a bit of 4N, subtract D if it fits
13     round to nearest even, pack
=====  ====================================================================================

With N in [2^53, 2^54) and D in [2^46, 2^47), the ten steps give
Q = floor(4N / D) in [2^8, 2^10). The remainder starts as floor(N / 2^8),
which is below D, and stays below D, so each step has exactly one 48-bit
subtraction and a select. D travels down the steps without its leading one.
The top eight bits of Q below its leading one are the significand, the next
bit is the round bit, and the remainder (with the last bit of Q when
Q >= 2^9) is the sticky bit. The exponent is lz(l) - lz(abs(A)) + 7 when
Q >= 2^9 and one less otherwise, plus one when the rounding carries out.

Stage 1 shifts abs(A) by a multiple of 16 that it takes from the inverse
before the carry is added. The carry moves the leading one up by at most one
place, so the coarse shift leaves one place spare, and stage 2 finds the
remaining shift of at most 16 among the top 17 bits.

Output
------

``attn_output`` receives the quotients in drain order and offers output
beats in the row-major order of the specification (section Accumulation and
output). It counts the space it has promised, so a low ``out_ready`` never
loses a quotient, whatever the depth of the drain pipeline.

==================  =====  ======  ==========================================================
port                dir    width   meaning
==================  =====  ======  ==========================================================
test_mode           in     1       holds the slot clock gates open
drain_issue         in     1       one pulse for each pair issued into the drain pipeline
drain_ready         out    1       a pair may be issued this cycle
in_valid            in     1       a quotient arrives
in_q                in     16      the quotient
out_valid           out    1       an output beat is offered, low in reset
out_last            out    1       the beat is beat 31 of its group
out_data            out    128     eight BF16 elements, dimension 8b + j in bits 16j+15:16j
out_ready           in     1       the receiver takes the beat
group_done          out    1       one-cycle pulse, the cycle after the out_last beat is taken
==================  =====  ======  ==========================================================

A group's quotients must arrive row by row, rows 0 to 3, and within a row as
dimension 0, 32, 1, 33 and so on to 31, 63, the west word of each pair first.
The unit relies on that order alone. It needs no tags, and gaps between
quotients are free.

The beats wait in ``SLOTS`` slots of 128 bits, each lane of each slot behind its
own clock gate. A row's west beats take output positions 8r to 8r + 3 and its
east beats 8r + 4 to 8r + 7, so an east beat waits in its slot until the west
half of its row has left. Pair k of a row completes beat k / 8 of both halves.
The first pair of each group of eight pairs therefore reserves the slots up to
position 8r + 4 + k / 8: five more for k = 0 and one more for k = 8, 16 and 24.
``drain_ready`` is low when that reservation would exceed ``SLOTS`` beyond the
oldest beat still in a slot. Any ``SLOTS`` of 5 or more is correct, and fewer
slots than the default only make the drain wait.

``PIPE_DEPTH`` is the number of cycles from ``drain_issue`` to the arrival of
the pair's second quotient. It sets the default
``SLOTS = 10 + (PIPE_DEPTH - 2) / 16``. In a unit simulation this was the
smallest count at which a drain issuing a pair every second cycle, rows back to
back, never saw ``drain_ready`` low while ``out_ready`` stayed high, for depths
of 5 to 61 cycles. With the default depth of 17 the unit has 10 slots.

Two assertions in the unit flag a pair issued while ``drain_ready`` is low and a
beat written over a slot that has not been read.

Register ring node
------------------

``attn_ring_node`` runs on ``ring_clk`` and behaves at its ring ports as the
interface description states (sections Register ring and Registers). Every
frame leaves one cycle after it arrives. From the first edge at which the node
samples its synchronised reset low, ``ring_out_valid`` is low. A CAP write
outside 0x1000 to 0xA000 compares the full 32-bit data, so a write with any of
bits 31:16 set is rejected too.

=====================  =====  ======  ==================================================
port                   dir    width   meaning
=====================  =====  ======  ==================================================
ring_clk, ring_rst_n   in     1 each  ring clock and its synchronised reset
ring_in_valid          in     1       a frame arrives
ring_in_data           in     48      the frame
ring_out_valid         out    1       a frame leaves
ring_out_data          out    48      the frame
config_request         out    1       request of the handshake
config_cap             out    16      CAP, held while the request is high
config_inv_cap         out    25      floor(2^36 / CAP), held likewise
config_cap_log2e       out    24      floor(CAP x 1512775 / 2^12), held likewise
config_acknowledge     in     1       acknowledge from the core, asynchronous
status_errors          in     4       early, overrun, kind, last in bits 0 to 3, held by the core
status_groups          in     16      groups completed, held by the core
core_ready             in     1       level from the core, asynchronous
=====================  =====  ======  ==================================================

``status_errors`` bit i appears as STATUS bit 8 + i, and ``core_ready``, once
synchronised, as STATUS bit 0. The top drives ``core_ready`` with the level
that also allows the first credits.

The two derived values come from a small engine that takes two steps a cycle
and runs 13 cycles. It finds floor(2^37 / CAP) by restoring division, starting
from the partial remainder 2^12 because CAP >= 2^12 leaves every higher
quotient bit zero, and drops the last quotient bit for floor(2^36 / CAP). In
the first 8 of those cycles it adds CAP x 1512775, top pair of bits first. At
the end of a run the node loads CAP and both values into its finished triple,
which the handshake sends.

An accepted CAP write starts a run at once when the engine is idle or in the
last cycle of a run. A write that arrives during a run waits for the end of
that run and replaces any write already waiting, so runs end at any write rate
and the last write always gets its own run. A ring reset clears the finished
triple and starts a run for 0x5000.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The ring node and ``attn_config_receiver`` run a four-phase handshake without
pause:

1. While the request and the synchronised acknowledge are both low and the
   node holds a finished triple, it loads ``config_cap``, ``config_inv_cap``
   and ``config_cap_log2e`` from that triple and raises the request in the
   same cycle.
2. The receiver synchronises the request. In the cycle it sees the request high
   and its acknowledge low, it copies the three values into ``cfg_cap``,
   ``cfg_inv_cap`` and ``cfg_cap_log2e``, loads ``status_errors`` and
   ``status_groups`` from its inputs and raises the acknowledge. From the
   second copy after a core reset on, it also sets ``cfg_ready``.
3. The node sees the synchronised acknowledge high, copies the status words into
   its STATUS and GROUPS registers and drops the request.
4. The receiver sees the request low and drops the acknowledge. The node sees
   it low and starts again.

Each side samples the other's data only in the cycle its synchroniser shows the
other's control high, and the other side holds that data until the control
falls. The request, the acknowledge and ``core_ready`` each pass one
``attn_sync``. The copy registers in the receiver and the status registers in the
node are the qualified data of these crossings. One round took 6 ring cycles
in simulation with ``clk`` at 941 ps.

Rounds run whatever the engine does, and each sends the last finished triple.
``T_cfg`` follows from two runs and one round. A write whose response leaves at
edge W starts a run at W, or waits for the run under way, which began at W - 1
at the latest and ends at edge W + 12. The write's own run then ends by edge
W + 25. A round that began at that edge still sends the old triple, and the
next round loads the new one within 6 ring cycles. The receiver copies it
within four ``clk`` cycles, 3.8 ns, which is inside ring cycle W + 32.
``T_cfg`` is therefore 32 ring cycles, against the 64 that the interface
allows. With ``clk`` at 10 ns a round takes up to 12 ring cycles and the copy up
to four, for 41. STATUS and GROUPS are at most one round and one crossing
old, 7 ring cycles with ``clk`` at 941 ps and 16 with ``clk`` at 10 ns.

``scripts/config_engine.sh`` simulates the ring node and the receiver alone,
with ``clk`` at 941 ps and at 10 ns. It writes every legal CAP, checks every
core copy against both formulas, and holds each write of bursts 2 to 40 ring
cycles apart, and of random bursts, to ``T_cfg``. The last write of a burst
reached the core copy in at most 31 ring cycles with ``clk`` at 941 ps and 38
with ``clk`` at 10 ns.

Resets
~~~~~~

A core reset clears ``cfg_ready``, holds the receiver's acknowledge high and
sets its request synchroniser high. The acknowledge stays high after the reset
until the receiver sees the request low, so a round that the node began before
the reset ends without a copy. The receiver's status words load only at an
edge at which the acknowledge rises, at a copy and at the first edge of a core
reset, which loads the core's values from before the reset. The node takes
them only on a synchronised acknowledge, so never in the cycle in which they
change, and never before they were first loaded after power-up. The receiver takes the first copy
after the reset only to complete a round, and sets ``cfg_ready`` at the second.
The first copy cannot be trusted. The node may
have raised its request before it saw the core reset, because a 16-cycle
core reset (15 ns) is shorter than the two ``ring_clk`` edges of its
acknowledge synchroniser. If ``ring_rst_n`` fell shortly before ``rst_n``
rose, that node may also still be waiting for its own reset to pass
``u_ring_reset_sync``, and a copy from it would release the first credits
while the ring is in reset. The node raises the second request only on an
acknowledge low that it sampled after ``rst_n`` rose. A ring reset asserted
before ``rst_n`` rose reaches the node's registers no later than the edge at
which the node could raise that request, and the reset wins there, so the
second copy always comes from a node that has left its reset. The argument
needs ``rst_n`` low for one ``ring_clk`` period plus one ``clk`` cycle, and the
16-cycle minimum leaves about 4 ns to spare. While the core is in reset, the
high acknowledge lets the node end a round that was under way, with the
status words of the receiver's last copy, so STATUS and GROUPS keep their
values. The copy registers have no reset, because ``cfg_ready`` qualifies
them.

After a core reset alone the first credits came 29 to 103 ``clk`` cycles
after ``rst_n`` rose, in the bench's core reset test with four resets a run
and seeds 1 to 60. When the core reset ends while the ring is in reset, they
come two rounds after the node's first run ends, which is 13 ``ring_clk``
cycles after the node leaves its reset.

A ring reset drops the request, sets CAP to 0x5000, clears the finished triple
and starts a run. The node raises no request until that run ends, 13 ring
cycles after the reset, by which time its acknowledge synchroniser, which
resets low, shows the receiver's true level. The node's outgoing value
registers have no reset and load only when the request and the acknowledge are
both low, so the core, which keeps its copy, never samples a changing value,
and the reset CAP reaches it at most 17 ring cycles after ``ring_rst_n``
rises with ``clk`` at 941 ps and 19 with ``clk`` at 10 ns (16.2 and 18.9 in a
unit simulation of the node and the receiver). The minimum reset lengths of the interface description cover
both synchronisers and one falling edge of the handshake.

A unit simulation applied each reset alone at random points of the
handshake, and both together with random overlaps, and checked in every
``clk`` cycle that the core copy was a consistent triple of CAP and its two
derived values. That simulation predates the two-copy rule. With the rule,
the bench's test with both resets passed at seeds 1 to 200 with four resets a
run, at ``ROWS_IN_FLIGHT`` 1 and 2.

Synchroniser and clock gate
---------------------------

``attn_sync`` has the parameters ``WIDTH`` (default 1) and ``RESET_VALUE``, and
the ports ``clk``, ``rst_n``, ``async_in`` and ``sync_out``. Both stages reset
synchronously to ``RESET_VALUE``. Use a ``WIDTH`` above 1 only for bits that
are independent of each other.

``attn_clock_gate`` has the ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk`` and holds one ``ICGx1_ASAP7_75t_R``. Drive ``test_enable`` from
``test_mode`` so that the gate is open in shift. The cell is named in the RTL,
so synthesis must read the RVT sequential library, and read_slang needs
``--extern-modules`` to find it.

Trial synthesis
---------------

Each unit was synthesised alone with Yosys for the SS corner (0.63 V, 100 C) of
the LVT libraries, with the ORFS speed script for ABC and the synthesis
options ``-booth -arith_tree``, and timed in OpenSTA with ideal clocks at
941 ps, 30 ps of setup uncertainty and a 5 % late derate. Inputs arrive 60 ps
after the clock. The figures are estimates before placement, and the cell
counts include the buffers that ABC inserted (1,646 in the probability unit,
224 in the divider).

======================  ======  =====  ==========  ============  ==============
unit                    cells   flops  area (um2)  worst slack   worst stage
======================  ======  =====  ==========  ============  ==============
attn_prob_unit          27,793  1,893  3,484       +119.3 ps     half sums
attn_bf16_divider       7,446   1,420  1,029       +46.0 ps      magnitude
attn_output             3,678   1,454  649         +470 ps       flow control
attn_ring_node          2,183   336    271         -53 ps        product step
attn_config_receiver    386     90     49          +699 ps       copy registers
======================  ======  =====  ==========  ============  ==============

``attn_output`` also holds 81 clock gates, one for each lane of its 10 slots and
one for the output register. The ring node was timed at 941 ps as well,
where its engine's two steps a cycle miss by 53 ps. At the 10 ns of
``ring_clk`` its worst slack is +9,006 ps.

With the RVT libraries instead, the same probability unit misses by 135 ps and
the divider by 256 ps, so these units need LVT cells. In the divider the
restoring steps follow the magnitude stage at +73.7 ps with LVT.

The worst paths are short carry chains, such as the half sums, that the ABC
speed script turned into OR chains while it recovered area below the delay of
its slowest path. Their logic is shallow, so the stages have more room than
the slack shows.
