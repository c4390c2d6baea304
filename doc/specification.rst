Millrace-ATTN specification
===========================

Millrace-ATTN computes decode attention for one grouped-query group of four
query heads with head dimension 64. Every score passes through a tanh soft
cap, so a score never exceeds the cap and the softmax offset is the cap
itself. There is no running maximum and no rescaling. The block is built on
ASAP7 at 1.0625 GHz (941 ps) as eight copies of one logic-only tile
(``attn_tile``) around a top level (``attn_top``) that holds twelve SRAMs.

This document is the plan of record. It fixes the data flow, the number
formats, the arithmetic of every unit, the chunk schedule, the latency budget,
clocking, resets and the floorplan. The ports and registers as seen from
outside are in the interface description, and the tile and center pipelines
are detailed in the array and center descriptions.

Data flow
---------

A group arrives on the input stream as eight query beats followed by whole
chunks of 64 keys. A chunk is 128 key beats and then 128 value beats, two
beats a row of 64 INT8 elements (dimensions 0 to 31 in the first beat,
32 to 63 in the second). The stream fills a chunk buffer in 256 cycles while
the engine computes the chunk in the other buffer, also in 256 cycles: four
query rows, one after another, each against the 64 keys.

For each (row, key) pair the center reads the key row and its scale word.
Tile *i* on each side (``w0`` to ``w3`` west, ``e0`` to ``e3`` east, counted
outward from the center) multiplies its eight key elements by its eight query
elements and returns a partial score. The center adds the four partials of each
half, applies the two combined block exponents, adds the halves, and turns the
score into a probability. The value row is read so that it leaves the center
in the same cycle as its probability, and every tile adds ``p * v`` to its
eight accumulators. At the end of a group the accumulators are divided by the
row's denominator and leave as BF16.

Number formats
--------------

Integers are two's complement unless marked unsigned. ``floor`` of a negative
value rounds toward minus infinity (an arithmetic right shift).

============================  ============================  ===================================
quantity                      format                        range
============================  ============================  ===================================
query, key, value element     signed 8 bit                  -128 to 127
block exponent (eq, ek)       signed 10 bit                 -512 to 511
combined exponent E           signed 11 bit                 eq + ek
tile partial score            signed 19 bit                 sum of 8 products, at most 2^17
half sum P                    signed 21 bit                 sum of 4 partials
score s                       signed 34 bit, 24 fraction    saturated to [-2^33, 2^33 - 1]
cap                           unsigned 16 bit, 12 fraction  4096 (1.0) to 40960 (10.0)
1/cap (inv_cap)               unsigned 25 bit, 24 fraction  floor(2^36 / cap)
cap * log2(e) (cap_log2e)     unsigned 24 bit, 20 fraction  floor(cap * 1512775 / 2^12)
tanh input x                  signed 29 bit, 24 fraction    saturated to [-(2^28 - 1), 2^28 - 1]
tanh output T                 signed 32 bit, 31 fraction    -(2^31 - 1) to 2^31 - 1
exponent argument z           signed 30 bit, 24 fraction    -29 < z <= 0
probability p                 unsigned 32 bit, 31 fraction  0, or 4 to 2^31 - 112
accumulator                   signed 54 bit, 31 fraction    exact for 512 chunks, then wraps
denominator l                 unsigned 47 bit, 31 fraction  exact for 512 chunks, then wraps
output element                BF16                          round to nearest even
============================  ============================  ===================================

The constant 1512775 is round(log2(e) * 2^20).

Score
-----

For one (row, key) pair the center has the two half sums ``P_lo`` (dimensions
0 to 31) and ``P_hi`` (32 to 63), the query exponents ``eq_lo`` and ``eq_hi``
of the row, and the key exponents ``ek_lo`` and ``ek_hi`` of the key. The
score is the exact sum of both scaled halves, rounded down once to 24 fraction
bits and saturated once::

    E_h  = eq_h + ek_h
    s    = sat34(floor((P_lo * 2^E_lo + P_hi * 2^E_hi) * 2^24))

``sat34`` clamps to [-2^33, 2^33 - 1]. Saturating each half before the sum
would give the wrong sign when one half saturates and the other is large and
of the opposite sign.

The center description gives the case split by which the hardware computes
this exactly with bounded adder widths.

Cap, tanh and exp
-----------------

The probability is ``p = exp(cap * (tanh(s / cap) - 1))``, computed as::

    x   = clamp(floor(s * inv_cap / 2^24), -(2^28 - 1), 2^28 - 1)
    T   = tanh_unit(x)
    d   = T - 2^31                              (signed 33 bit, -2^32 < d < 0)
    z   = floor(cap_log2e * d / 2^27)           (24 fraction bits)
    p   = exp2_unit(z)

A masked key gives ``p = 0`` whatever its score.

**tanh unit.** The unit works on ``a = |x|`` (at most 2^28 - 1) and restores
the sign at the end (``T(-x) = -T(x)``). For ``a >= 2^27`` (8.0) the magnitude
is 2^31 - 1. Otherwise the segment is ``g = a >> 20`` (128 segments of 1/16
over [0, 8)) and the offset ``u = a mod 2^20``::

    m1 = floor(c2[g] * u / 2^20)
    m2 = floor((c1[g] + m1) * u / 2^20)
    |T| = clamp(c0[g] + m2, 0, 2^31 - 1)

**exp2 unit.** With ``n = floor(z / 2^24)`` (an integer from -29 to 0) and
``f = z - n * 2^24`` (24 fraction bits), the segment is ``g = f >> 18``
(64 segments) and ``u = f mod 2^18``::

    m1 = floor(e2[g] * u / 2^18)
    m2 = floor((e1[g] + m1) * u / 2^18)
    r  = e0[g] + m2                    (32 bit, 31 fraction, 1.0 <= r < 2.0)
    p  = round_half_even(r / 2^-n)     (31 fraction bits)

``e0[0]`` is exactly 2^31. Because ``T`` never reaches 2^31, ``z`` is at most
-1 LSB and the largest probability is 2^31 - 112. With the cap at most 10.0,
``z > -28.86`` and the smallest probability is 4 LSB, so no unmasked
probability rounds to zero.

The coefficient tables ``c0, c1, c2`` and ``e0, e1, e2`` are produced by one
generator, which the reference model imports and which writes the RTL table
modules. Coefficients are integers in units of 2^-31, fitted by least squares
on 256 midpoint samples of each segment and rounded half to even. ``c0`` is
signed, because the fit of segment 0 starts slightly below zero, and the
clamp then gives 0 for the smallest inputs. The fitted tanh is not monotonic
across the first segment boundaries (steps of up to 17,021 LSB), which the
arithmetic description lists with the measured errors. The model reports the largest error of each unit
against double precision.

Accumulation and output
-----------------------

Each tile adds ``p * v`` (a 32 x 8 bit product, at most 2^38 in magnitude) to
the accumulator of the active row for each of its eight dimensions, one key a
cycle. The center adds ``p`` to the row's denominator ``l``. Denominators are
kept in two sets of four, selected by group parity.

A group has at most 512 chunks (32,768 keys), which keeps both sums exact.
A longer group is outside the specification. Its accumulators wrap modulo
2^54 and its denominators modulo 2^47, and the outputs are the quotients of
the wrapped values.

At the end of a group every accumulator ``A`` is divided by its row's ``l``.
The quotient ``A / l`` is rounded once to BF16 (round to nearest, ties to
even). ``A = 0`` or ``l = 0`` gives +0.0. The quotient always lies within
[-128, 127] and above 2^-46 in magnitude, so no result is subnormal or
infinite.

A group gives 32 output beats of 128 bits in row-major order: beat ``b``
carries row ``b / 8``, dimensions ``8 * (b mod 8)`` to ``8 * (b mod 8) + 7``,
dimension ``8 * (b mod 8) + j`` in bits ``16 j + 15`` to ``16 j``.
``out_last`` is set on beat 31.

Chunk schedule
--------------

The sequencer issues one (row, key) pair a cycle: row 0 against keys 0 to 63,
then rows 1, 2 and 3. A run of 64 issue cycles on one row is a window, and the
change from one row to the next is a row change. A chunk starts only when its
last beat has been written, and the next chunk of the same buffer pair starts
in the cycle after the previous chunk's last issue, so a steady stream of
chunks takes 256 cycles each.

Query beats travel to the tiles on the key lanes, which the sequencer gives up
for eight issue cycles. A group uses the query bank and the query exponents
of its parity. Query beats of the next group but one are held in the input
skid buffer until the last key of the running group has been issued. The
center writes a query beat's exponents into its bank only when the beat's
issue slot reaches the score stage, so the running group's last pairs, which
are ahead of it in the pipeline, still read their own exponents.

A group takes the core's current configuration copy when its first key is
issued, and keeps it in the applied copy of its parity. Every issued pair
carries its group's parity, so two groups in the pipeline each use their own
cap.

Accumulator exchange
--------------------

With ``ROWS_IN_FLIGHT = 1`` a tile holds the active row and a shadow set of
eight 54-bit registers. At a row change the tile swaps the two in one cycle.
During the following window the shadow set is exchanged with the accumulator
store: the row just finished leaves and the row after next arrives. The rows
of a group's first chunk arrive as zeros.

The shadow registers of the four tiles of one side form one shift chain of
32 words. New words enter at the inner end of tile 0 and shift outward, one
position every second cycle. The word leaving the outer end of tile 3 returns
to the center on a store bus that passes through every tile. All words take
the same path, so the time from a memory read (load) to the memory write of
the word it replaces (store) is one fixed number of cycles for every tile.
That offset is odd, and row changes start only on even cycles of a
free-running phase bit. In every cycle one accumulator bank can therefore
only be read and the other only written. Neither a gap in the stream nor a
drain stalled by the output can put a read and a write in one bank in one
cycle.

The two 128x64 memories are banked by side (bank 0 west, bank 1 east). A word
is stored at address ``{row, chain position}``.

The previous group's rows are drained through the read slots that zero loads
leave free: row 0 in the last window of its final chunk, and rows 1 to 3 in the
first three windows of the next group, each before its location is written
again. If the output fills, the drain waits, and the sequencer holds a row
change until the location that the next window will write has been read. A
window that needs memory loads starts only once the drain is complete. When
no group is waiting, the sequencer runs exchange windows with no issue to
finish the drain.

With ``ROWS_IN_FLIGHT = 2`` a tile computes two rows at once with doubled
multipliers and accumulators, and the center issues a key every second cycle.
All four rows stay in the tile for the whole group, and the chain is used only
at group boundaries, to drain the finished rows and to clear the shadow sets.

Latency budget
--------------

From a key row's memory read to its probability at the farthest tile the limit
is 40 cycles. The far tile's partial sets the pace at the center, and the
nearer tiles' partials wait for it in the lane alignment registers, which add
no cycle to this path. With two rows in flight the second row's probability
leaves one cycle later, so the depth is 39.

======================================  ======
stage                                   cycles
======================================  ======
memory read and center register         2
center to far tile, four hops           4
dot product in the tile                 3
far tile to center, three hops          3
add, scale, combine                     5
multiply by 1/cap                       2
tanh                                    6
multiply by cap log2(e), subtract       2
exp2 and rounding                       6
center output register                  1
center to far tile, four hops           4
total                                   38
======================================  ======

The value row is read a fixed number of cycles after its key, equal to the
key-read-to-probability depth at the center less the value's own read stages,
so that value and probability reach every tile in the same cycle. The array
description states the value read delay of the built design, and an RTL
assertion holds the key index of every value to that of its probability.

Clocks, resets and modes
------------------------

=============  =========================================  ============================
name           kind                                       value
=============  =========================================  ============================
clk            core clock                                 941 ps (func), 10 ns (shift)
ring_clk       register ring clock, asynchronous to clk   10 ns
rst_n          core reset, active low                     synchronised to clk
ring_rst_n     ring reset, active low                     synchronised to ring_clk
func           functional mode                            scan_en = 0, test_mode = 0
shift          scan shift at 100 MHz                      scan_en = 1, test_mode = 1
=============  =========================================  ============================

Every flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. A clock gate in front of a register that must be reset
is held open while its domain is in reset, so the register still sees the
reset. Gates in front of data registers whose contents a reset valid bit
qualifies stay closed. The reset
clears the active and shadow sets, so the first group after a reset starts
from zero accumulators. ``rst_n`` passes a two-stage synchroniser in the top
and then the reset spine, a register a tile on each side in the top, so tile
i leaves reset i cycles after the center. ``ring_rst_n`` passes
its own synchroniser. The minimum reset lengths, and what a reset of one domain
alone does, are given in the interface description.

Scan is full. Clock gates are ICGx cells behind a wrapper, and their test
enable is held on in shift. Eight core chains enter on the west edge, pass
through ``w3`` to ``w0``, the center and ``e0`` to ``e3``, and leave on the
east edge. The ring domain has its own chain.

Floorplan
---------

The floorplan is derived in the floorplan section of the integration notes,
from the measured cell counts of the first synthesis.
