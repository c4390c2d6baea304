Verification
============

The top-level testbench ``attn_tb`` drives ``attn_top`` through its ports only
and checks every output against the reference model. It was written from the
interface description and the specification, not from the RTL. Each run plays
one case that the model wrote under ``tests/cases/NAME/``. The sender plays
``stream.hex`` into the input stream, the receiver compares every output beat
with ``expected.hex`` in order, and the ring agent applies the cap schedule of
``config.hex`` and checks every frame that leaves the register ring.

Running the testbench
---------------------

You build the testbench with Verilator from the project's root and run it once
for each run below, with ``+period_ns=0.941`` added last. The bench entry of
``designs/attn_top.json`` lists the runs as ``+test=NAME``.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 4 --threads 1 --top-module attn_tb \
     -Mdir build/bench/obj tb/attn_tb_pkg.sv rtl/attn_pkg.sv rtl/attn_tile_pkg.sv \
     rtl/attn_center_pkg.sv $(ls rtl/*.sv | grep -v _pkg.sv) rtl/models/*.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     tb/attn_tb_sender.sv tb/attn_tb_receiver.sv tb/attn_tb_ring.sv tb/attn_tb.sv
   build/bench/obj/Vattn_tb +test=workload +period_ns=0.941

A run passes when its last line from the testbench is ``BENCH PASS``. The first
failed check prints ``BENCH FAIL`` with the time, the expected value and the
value seen, and ends the run. The testbench writes no files.

``+test=NAME`` selects one of the runs listed below. Any of its settings can be
overridden by its own plusarg.

=================  ===============================  ====================================
plusarg            values                           effect
=================  ===============================  ====================================
``+test``          a run name                       settings of that run
``+case``          a folder in ``tests/cases``      case to play
``+sender``        ``fast``, ``gappy``              sender timing
``+backpressure``  ``none``, ``random``,            ``out_ready`` pattern
                   ``windows``
``+reset``         ``none``, ``core``, ``ring``,    resets placed in mid-traffic
                   ``both``
``+resets``        count                            resets placed in one run
``+seed``          integer                          seeds every random choice
``+overrun``       flag or ``=1``                   beats sent without a credit
``+probe``         flag or ``=1``                   flag set while ``out_last`` is held
``+storm``         flag or ``=1``                   ``CAP`` rewritten every 10 ring cycles
``+period_ns``     ``clk`` period in ns             default 0.941
=================  ===============================  ====================================

``clk`` runs at ``+period_ns`` and ``ring_clk`` at 10 ns. The ring clock starts
3.217 ns late, so the edges of the two clocks keep moving against each other.
``scan_en``, ``test_mode`` and ``scan_in`` are held low.

Input stream
------------

The sender splits the stream by position, as the engine does. A group is eight
query beats followed by chunks of 256 beats, and it ends at the first chunk
whose final value beat carries ``in_last``. From the same walk the sender marks
every beat whose kind does not fit its position and every ``in_last`` that
cannot end a group, so that it knows when ``kind_error`` and ``last_error``
must be set.

Credits are counted from zero at every core reset. A chunk is started only with
a credit in hand, together with the group's query beats when it opens a group.
The fast sender starts a chunk in the cycle after the credit pulse and then
sends one beat a cycle. The gappy sender inserts random idle cycles inside a
chunk and gaps of an odd length between chunks. Idle cycles carry random values
on ``in_data``, ``in_kind``, ``in_last`` and ``in_scale``.

With ``+probe`` the sender changes one beat while the receiver holds an
``out_last`` beat, in a way that its position ignores. The first such beat
after a core reset gets a wrong ``in_kind`` (a query or key beat is sent as a
value, a value beat as a key) and sets ``kind_error``. The second gets
``in_last`` on a beat that cannot end a group and sets ``last_error``. Masked
keys and the final value beat of a chunk are never changed, so the outputs
stay those of the case.

The sender fails the run when ``in_credit`` is high while ``rst_n`` has been
low for more than four cycles, and when the pulses since the last reset exceed
the chunks fully sent by more than the two buffers. Once the engine is idle at
the end of a run, both credits must be back in the sender's hand.

Output
------

The receiver takes a beat in every cycle in which ``out_valid`` and
``out_ready`` are both high. It compares ``out_last`` and ``out_data`` with the
next line of ``expected.hex`` and reports a mismatch by group, beat, row and
dimensions. A beat that is offered while ``out_ready`` is low must be offered
unchanged in the next cycle. No beat may be offered after the last expected
one, and ``out_valid`` must be low while ``rst_n`` has been low for more than
four cycles.

=============  ==============================================================
mode           ``out_ready``
=============  ==============================================================
``none``       always high
``random``     low in about one cycle of six, each time for an odd number of
               cycles from 1 to 23
``windows``    low for 67 to 401 cycles (odd lengths) whenever the first beat
               of a row is offered, which is while that row is drained, and
               low for short odd pauses in between
=============  ==============================================================

With ``+probe`` the receiver holds ``out_ready`` low when an ``out_last``
beat is offered, twice after every core reset, until the sender has sent the
beat that sets a flag. It takes the ``out_last`` beat eight cycles after that
beat, which allows for the input pipeline in front of the flag. When the
sender has nothing to send for 400 cycles, the beat is taken without a flag.

With ``+overrun`` the receiver also holds ``out_ready`` low for 1,501 cycles
at the first output beat. The drain then falls behind, the engine stops
returning credits, and the sender sends three beats while it holds no credit
and sees no pulse in that cycle. These beats must be dropped, so the rest of
the stream must still match, and ``overrun_error`` must be set.

Register ring
-------------

The ring agent sends at most one frame a ``ring_clk`` cycle and checks the
frame that leaves one cycle later. A request with ``hops`` above zero must
leave with ``hops`` less one, responses and kind 3 frames must leave unchanged,
and a request with ``hops`` zero must come back as a response with the
register's value after the access. A cycle without a frame must be followed by
a cycle without one. About one cycle in three carries a random frame. These are
reads of every register and of unused addresses, writes to unused addresses,
and requests, responses and kind 3 frames that pass through.

The agent keeps its own copy of ``CAP`` and ``cap_error``, which must match
exactly. ``GROUPS`` and status bits 8 to 11 may be up to ``T_cfg`` old, so the
agent records the core's state every ring cycle and accepts any value that the
core held in the last 72 ring cycles (``T_cfg`` plus eight). A flag must read 1
when it has been set throughout that window and 0 when it has been clear
throughout. ``GROUPS`` must lie between the lowest and highest count of taken
``out_last`` beats in the window. During a core reset the values from before
the reset are kept, and from the fourth ring cycle of a core reset on
``core_ready`` must read 0. In the first ring cycle after a core reset the
record allows bits 8 to 11 to be clear, because the core restarts them from 0
and the first handshake after the reset can come before the beat that sets a
flag again has passed the input pipeline. Reserved status bits must read 0.

After each ``out_last`` that the receiver took just after a flag was set, the
agent reads ``GROUPS`` and ``STATUS`` in turn for 80 ring cycles. The interface
description says that both show the core as of the last handshake, so they come
from one moment of the core, and a ``STATUS`` read one cycle after a ``GROUPS``
read shows the same handshake or a later one. Once ``GROUPS`` counts the group
whose ``out_last`` was taken after the flag was set, the ``STATUS`` read in the
next ring cycle must therefore show the flag. This catches a status word whose
two parts are taken at different times, but only when the two moments fall on
either side of the flag and the ``out_last``. The testbench cannot arrange
that, so every run with ``+probe`` makes two tries after each core reset.

With ``+storm`` the agent writes ``CAP`` with its current value every 10 ring
cycles, from the time the case's cap is first in place until the closing
checks, through every core reset. The outputs cannot change, but the
configuration handshake must keep running under the writes. With ``+probe`` as
well, the agent picks the first ``out_last`` that the receiver took just after
a flag was set, once from the start and again after each core reset. At least
128 ring cycles later, midway between two writes, it reads ``STATUS`` and then
``GROUPS``. ``STATUS`` must show the flag and ``GROUPS`` must count the group.

Before traffic the agent writes the case's leading ``CAP`` values. Traffic
starts once the last change has had 72 ring cycles to reach the core copy, or
at once when ``CAP`` has not changed since before the last core reset, because
the engine then waits for a fresh copy before its first credits. A write
scheduled after group *k* is sent in the first ring cycle after the receiver
takes the last beat of group *k*. In every run the agent also writes an out of
range ``CAP`` (``0xA001``, ``0xFFFF``, ``0x0FFF`` or ``0x0000``), checks that
``CAP`` is unchanged and ``cap_error`` is set, and clears ``cap_error`` again.
At the end of the run it reads ``GROUPS`` and ``STATUS``, which must then be
exact, and writes ``0xA000``, ``0xA001``, ``0x1000``, ``0x0FFF`` and ``0x0000``
to check both limits.

A case can mark a run of ``CAP`` writes after group *k* as a burst (bit 32 of
their lines in ``config.hex``). Once every group before group *k* + 2 is out
and the cap before the burst has been in place for 72 ring cycles, the agent
sends the burst writes 20 ring cycles apart. The sender holds the first query
beat of group *k* + 2 until ring cycle 67, counted from the edge that takes
the first write, two ring cycles after ``T_cfg`` has passed from that
write's response. The group can take any burst value, so the receiver compares it with
the outputs of every value in ``burst.hex``, which the model writes for such a
case, and requires all its beats to come from one of them. ``burst.hex`` also
holds the group's outputs at the cap before the burst, which the failure
message names when the group gives those.

Resets
------

A run starts with both resets asserted. ``rst_n`` is released after 150 ``clk``
cycles and ``ring_rst_n`` after 30 ring cycles, so the core leaves its reset
while the ring node is still in it and no configuration copy can arrive. With ``+reset`` the
testbench places each reset at a random beat between 15 % and 85 % of the
stream. A core reset holds ``rst_n`` low for 16 cycles and a ring reset holds
``ring_rst_n`` low for 8 ring cycles, the minimum lengths. In ``core_reset``
the second core reset lasts 480 cycles, and the agent reads ``STATUS`` and
``GROUPS`` during it. With ``both`` the first event holds ``ring_rst_n`` low for 40 ring cycles and
places a whole core reset inside it. Later events start the two resets in a
random order at a random offset.

The engine may pulse its first credits after a core reset only once a fresh
configuration copy has arrived. When the core reset ends while the ring node is
in reset, no copy can arrive until the node is out of its reset, which its
synchroniser holds for two ``ring_clk`` edges after ``ring_rst_n`` rises. A
credit before then fails the run. In every run the first credit must come
within 128 ring cycles (2 ``T_cfg``) after ``rst_n`` rises, or after
``ring_rst_n`` rises where that is later.

During a core reset the sender drives random beats, which must be ignored. It
sends the case's first beat in the first cycle after ``rst_n`` rises and again
eight cycles later when no credit has come. A beat taken by the engine would
shift every later position and show as a mismatch. The second beat must set
``early_error``. After a core reset the sender restarts the case from its first
group with no credit in hand, and the ring agent writes the case's starting
``CAP`` again when it differs.

During a ring reset the agent keeps sending random frames, and nothing may
leave the node from the fifth ring cycle of the reset on. After a ring reset in
mid-traffic it sends ``CAP`` writes in the first three ring cycles after
``ring_rst_n`` rises, which the node must lose, and reads ``CAP`` and
``STATUS`` in the fourth, which the node must answer. A ring reset alone must
leave the traffic running, so that run uses a case that keeps the reset cap.

Throughput
----------

With the fast sender and no backpressure the testbench times the credits. Each
credit after the first two frees the buffer of the chunk issued two credits
earlier, so the spacing of two credits is the issue time of one chunk. The
query beats of the next group take their eight issue cycles from whichever
chunk is running when they arrive, so the first and the last chunk of each
group are left out. The spacing of the other chunks is averaged, rounded up and
printed as ``FIGURE chunk_cycles``, which must not exceed 256. For each
boundary between two groups of several chunks, the time of the last chunk
before it and the first chunk after it, less 256, is printed as
``FIGURE boundary_cycles``, which must not exceed 264.
``FIGURE steady_from_ns`` and ``FIGURE steady_to_ns`` bound the measured
interval of the workload run, which also serves for power.

Runs
----

======================  ============  ======  =======  =======  =====================================================================================================
run (``+test=``)        case          sender  output   reset    checks
======================  ============  ======  =======  =======  =====================================================================================================
``workload``            workload      fast    none     none     sustained stream, chunk and boundary figures (R3)
``back_to_back``        back_to_back  fast    none     none     one-chunk groups back to back (A2)
``drain_backpressure``  long_group    fast    windows  none     long lows at each drain window (R2)
``masked``              masked        fast    random   none     masked and all-masked groups (R7), status snapshot
``exponents``           exponents     gappy   none     none     query and key exponents (R4, A8), status snapshot
``cap_change``          cap_change    fast    none     none     cap written between groups (R8, S2), a burst of eight writes before a held group
``fast_sender``         small_cap     fast    none     none     credits answered in the next cycle (R1), caps 1.0 and 10.0 (A3)
``core_reset``          protocol      fast    none     core, 2  core reset in mid-traffic (R6, A6), error flags cleared and set again, first credits under ``+storm``
``ring_reset``          workload      fast    none     ring, 2  ring reset in mid-traffic, status snapshot
``both_resets``         random        fast    none     both, 4  core reset inside a ring reset, both from random points, snapshot (B3)
``overrun``             random        gappy   windows  none     odd gaps and drain pauses (S1), beats without credit, snapshot, late status read under ``+storm``
``precision``           precision     fast    random   none     one-LSB changes of p, every leading-one position of the divider
======================  ============  ======  =======  =======  =====================================================================================================

The seeds are 1 in the runs not named here, 2 in ``masked``, 3 in
``exponents``, 4 in ``core_reset``, 5 in ``ring_reset``, 2 in ``both_resets``,
7 in ``overrun`` and 8 in ``precision``. Every run with a status snapshot runs
with ``+probe``. ``both_resets`` runs four reset events at seed 2, which puts
a ring reset within a cycle of the end of a core reset: on the RTL before the
configuration receiver took only the second copy after a core reset, the
first credit came while the ring was still in reset (review finding B3).

The ``overrun`` run plays the ``random`` case, whose five groups make the
engine stop returning credits while the first drain is held. With two rows in
flight a finished group waits for its drain only when a third group needs its
denominators, so the two groups of ``workload`` never leave the sender without
a credit.

The ``precision`` case runs at cap 10.0. Its first four groups make every
output a scaled difference of two probabilities. Dimension *d* holds a value of
about 100 on key *d* and its negative on key *d* + 1. Keys come in runs of four
with one low half, at scores that put p mostly in its top octave, and each key
of a run steps one high-half element by one at exponent -20, so neighbouring
probabilities differ by tens to hundreds of LSB. The model checks that one LSB
more or less on any of the 1,024 probabilities changes an output. The other
twelve groups repeat one key, so that each row's denominator is a multiple of
one probability, and place the leading one of the denominators at every bit
from 2 to 45 and that of the accumulators at every bit from 2 to 52. Bit 45
needs a group of 257 chunks, and bit 46 is out of reach within the 512 chunks
that the specification allows.

Each check was seen to fail during bring-up, against a behavioural stand-in of
``attn_top`` with one fault planted at a time: a wrong output bit, data that
changes while refused, a third credit, a slow chunk, an accepted cap above
10.0, a wrong ``GROUPS``, a beat taken without credit, a hop count not
decremented, beats taken before the first credits, a missing ``kind_error``,
``out_valid`` during reset, ``core_ready`` during reset, and a ring frame
answered in the third cycle after ``ring_rst_n`` rises.

The later checks were seen to fail on copies of the RTL with one fault made by
hand: the ``precision`` run on an inverted carry-save bit of the exp2 product,
on bit 1 of the exponent argument held at 1 and on a wrong normalising shift
for a denominator with its leading one at bit 37. Every run failed on first
credits that do not wait for the configuration copy, and ``both_resets`` and
``precision`` failed on a ``GROUPS`` word that follows the core between
handshakes. The model's own checks of the ``precision`` case fail when the case
is played at cap 5.0. With the ring node and configuration receiver of commit
19957dc, ``cap_change`` fails because group 4 gives the outputs of the cap
before the burst, ``core_reset`` fails on a first credit later than 128 ring
cycles, and ``overrun`` fails on a ``STATUS`` read without ``overrun_error``.

Results on the RTL
------------------

The runs were made on the RTL of commit e93fcd7, with ``ROWS_IN_FLIGHT`` at
1, through the project's sign-off (``signoff run signoff/attn_top.toml --only
bench -j 3``). Every run passes. The check took 55 s with the build, and the
twelve runs took 7.2 s together, three at a time on a shared machine, of which
``precision`` took 3.7 s.

======================  ======  ===================================================
run                     time    result
======================  ======  ===================================================
``workload``            0.25 s  pass, ``chunk_cycles`` 256, ``boundary_cycles`` 264
``back_to_back``        0.21 s  pass
``drain_backpressure``  0.28 s  pass
``masked``              0.22 s  pass
``exponents``           0.20 s  pass
``cap_change``          0.38 s  pass
``fast_sender``         0.23 s  pass
``core_reset``          0.19 s  pass
``ring_reset``          0.26 s  pass
``both_resets``         0.80 s  pass
``overrun``             0.49 s  pass
``precision``           3.72 s  pass
======================  ======  ===================================================

Two rows in flight
~~~~~~~~~~~~~~~~~~

``designs/attn_top_r2.json`` is the same design with ``ATTN_ROWS_IN_FLIGHT``
defined as 2, and ``signoff/attn_top_r2.toml`` runs it under its own name
(``signoff run signoff/attn_top_r2.toml --only design,bench``). The same twelve
runs pass unchanged, with ``chunk_cycles`` 256 and ``boundary_cycles`` 264 in
``workload``. One-chunk groups back to back take longer there, because each
group boundary drains the finished rows and clears the shadow sets through
the chain. In ``back_to_back`` the groups finish 304 cycles apart, against 264
with one row in flight. On the RTL of commit e93fcd7, with ``-j 3``, the
twelve runs took 6.4 s together there, of which ``precision`` took 3.4 s.

Mutation testing
~~~~~~~~~~~~~~~~

The sign-off's mutants check draws 30 mutants over all modules and 20 in
control logic, and needs 85 % and 70 % of them caught. Both seeds below were
run on the same RTL with the earlier testbench and with this one.

========  ===========  ==============  ==============
seed      draw         before          after
========  ===========  ==============  ==============
default   all          24 of 30        29 of 30
default   control      19 of 20        19 of 20
2         all          26 of 30        26 of 30
2         control      14 of 20        14 of 20
========  ===========  ==============  ==============

On the RTL with the score unit's carry-save step in a register of its own and
the tile's second probability register, the default draw again gives 29 of 30
and 19 of 20, with the first two survivors listed below. The tile's own check,
which plays the ``workload`` run alone, catches 27 of 30 and 16 of 20 at the
default draw. The mutants were not run on the RTL of commit e93fcd7.

The ``precision`` run catches an inverted carry-save bit in the exp2 unit's
product, the exponent argument with bit 1 stuck at 1, and the denominator
normaliser's wrong shift for a leading one at bit 37, none of which the other
cases reach because their outputs average many keys. The ring held in reset
across the first core reset catches credits that do not wait for the
configuration copy, and the status snapshot catches a ``GROUPS`` word taken
apart from the flags.

The mutants that survive change nothing that the interface description
fixes, as far as reading the RTL and local runs of hand-made copies show:

- the swap select of one accumulator left set through a core reset only clears
  an active word that the first window after the reset swaps out and does not
  store
- a configuration receiver that captures in every cycle of the request, or one
  that holds ``cfg_ready`` only for the capture cycle, moves the instant of the
  status snapshot within its handshake or delays the first credits by one
  handshake (at most 12 ring cycles), well inside the interface description's
  bound on them
- a ``reset_done`` that does not wait for the far tiles brings the first
  credits one cycle earlier, still after the far tiles leave their reset
- the request synchroniser's second stage without its reset, and the chunk
  flag stored inverted, behave the same, because every reset lasts more than
  two cycles and windows start only on even cycles
- four control survivors of seed 2, in the input's value pop, the exchange's
  dirty parity, one output lane's clock gate and the configuration load, write
  values that a later write covers or that equal the old ones when read

The fifth control survivor of seed 2, the exchange slot written on the
inverted window start, was not analysed.

Coverage
~~~~~~~~

The sign-off's coverage check builds the testbench with line and branch
coverage, plays the runs, and counts each module once however many instances
it has. Both levels need 90 % of the lines and 90 % of the branches. Toggles
are counted only for generated Verilog, so they are not measured here. You run
the check for each level as follows, and ``coverage/uncovered.txt`` in the
output folder lists every line and branch that no run reached.

.. code-block:: sh

   signoff run signoff/attn_top.toml --only coverage -j 4
   signoff run signoff/attn_tile.toml --only coverage -j 4

At the top level all twelve runs count. The tile is measured where it stands
in this testbench, in the ``workload`` run alone, which is the bench entry of
the tile's design file, and only the tile's own modules are counted.

=========  ====  =======================  ===================
level      runs  lines                    branches
=========  ====  =======================  ===================
attn_top   12    1,886 of 1,887 (99.9 %)  629 of 630 (99.8 %)
attn_tile  1     136 of 137 (99.3 %)      23 of 24 (95.8 %)
=========  ====  =======================  ===================

Most points are reached by several runs. The ``exponents`` run alone reaches
the score unit's far-alignment and shift-limit branches, so the run list must
keep it or a run that plays the same case.

The one point that no run reaches, at either level, is the ``3'b110`` arm of
the case in ``attn_tile_accumulator`` that settles the pending carries at a
swap. It needs a carry out of the middle segment that leaves the segment all
ones, while the product is not negative. A carry with an all-ones result needs
the old segment and the product's bits 39 to 20 all ones and a carry in from
the low segment. In a swap cycle the low carry is not added, and no sum can
then leave all ones with a carry. Bit 39 is the product's sign, and
``negative`` is registered from it in the same cycle, so it is set whenever
the other two are. The arm can therefore not be reached after the first clock
edge, from any start state. Yosys's SAT solver, run on the module alone with
arbitrary inputs and an arbitrary start state, found no way into the arm after
the first edge and found one in the start state. No coverage exclusion is
used, because both levels pass without one.

Not covered
-----------

The testbench does not check ``scan_out`` or the shift mode. It runs with
``ROWS_IN_FLIGHT`` as the design file defines it and cannot override it, so
each value needs a design file of its own. Resets are placed at two or four
random points a run, not in every cycle of the configuration handshake, which
only the unit benches of the ring node and the receiver sweep. The value of
a flag or of ``GROUPS`` inside its 72-cycle window is only bounded, and
``core_ready`` is required to be 1 only after the first credits. ``out_data``
and ``ring_out_data`` are not checked while their valid is low, since the
interface description does not say what they carry then. Groups longer than
512 chunks, and the delay that a late drain adds to the input, are not run.
The status snapshot is only checked after a flag that the sender sets, and it
catches a split snapshot only when the two moments fall on either side of the
flag and the ``out_last``. No test bounds how long a group takes to start,
because the interface description gives no such bound. Memory read and write
conflicts and the key index of each value are left to the RTL's own
assertions, because the testbench does not look inside the design.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` shifts a pattern through every scan chain of a
level's netlist in Verilator and checks what leaves each ``scan_out``. You run
it from the project's root, once for each level:

.. code-block:: sh

   python3 scripts/scan_shift.py attn_tile
   python3 scripts/scan_shift.py attn_top

It reads ``build/LEVEL/6_final.v``. At the top it also reads
``build/attn_tile/6_final.v`` and links it as the module ``attn_tile``, so the
shift passes through the tiles' own netlists. ``--netlist`` and
``--tile-netlist`` name other files, and a database (``.odb``) is first written
out as a netlist without taps, fillers and decaps. Work files go to
``build/sim/scan_LEVEL``. The last line is ``SCAN SHIFT PASS`` or
``SCAN SHIFT FAIL``, and a failure exits with 1. A missing tool, Liberty file
or netlist is a failure.

The cell models are the kit's typical LVT, RVT and SLVT Liberty files, turned
into Verilog by Yosys ``read_liberty``. The Liberty files give the clock gates
no function, so the script writes their model itself: a latch that is open
while ``CLK`` is low and holds ``ENA | SE``, followed by an AND with ``CLK``.
The SRAMs use the models in ``rtl/models``.

The script finds each chain in the netlist itself. From each ``scan_in`` port
it follows the net through buffers, inverters and the AND gate whose other
input comes from ``scan_en`` to the next ``SI`` pin, tile ``scan_in`` pin or
``scan_out`` port. The run fails when:

- a chain net has no driver or more than one
- a net reaches no next element, or more than one
- a chain comes back to a flop or tile chain that it has already passed, or
  ends on another bit of ``scan_out``
- a chain's flops are on another clock than its own (``ring_clk`` for chain 8
  of the top, ``clk`` for every other chain)
- a flop or latch is on no chain (each one is listed)

Every ``SDFHx`` flop inverts, because the cell has only ``QN``, and so does
every inverter on the way. A chain therefore inverts when their count is odd.

The testbench is written from ``scripts/scan_shift/scan_shift_tb.sv`` with the
traced lengths and inversions. It holds ``test_mode``, ``scan_en``, ``rst_n``
and ``ring_rst_n`` high and runs ``clk`` and ``ring_clk`` together at 10 ns. No
reset is applied, because a scan flop takes ``SI`` in shift whatever its reset,
and every flop starts from a random value. Each chain gets its own
pseudo-random pattern, 64 bits longer than the longest chain, followed by
zeros until the pattern has left. After rising edge *n* the ``scan_out`` of a
chain of *L* flops must show pattern bit *n* - *L*, inverted when the chain
inverts.

At the top, Verilator builds the tile once as a hierarchical block
(``scripts/scan_shift/tile_block.vlt``) and the script turns off Verilator's
DFG optimisation and the C++ optimisation. Built flat and optimised, the
simulation took about eight minutes to build, of which the DFG pass alone took
six. This way the top builds in about 2.5 minutes and shifts in 20 s on the
shared machine, and the tile takes under a minute in all.

Results
~~~~~~~

The runs used the placed tile (``4_place.odb``) and its routed database
(``7_route.odb``), and the placed top, which was built against an earlier tile
abstract and is linked here with the tile's netlist. Every chain has the
length and inversion below.

=========  =====  ==========================  ===============  =======
level      chain  flops                       clock            inverts
=========  =====  ==========================  ===============  =======
attn_tile  0      419                         ``clk``          yes
attn_tile  1      420                         ``clk``          no
attn_tile  2      419                         ``clk``          yes
attn_tile  3      420                         ``clk``          no
attn_tile  4      420                         ``clk``          no
attn_tile  5      419                         ``clk``          yes
attn_tile  6      420                         ``clk``          no
attn_tile  7      420                         ``clk``          no
attn_top   0      4,705 (1,353 in the top)    ``clk``          yes
attn_top   1      4,713 (1,353 in the top)    ``clk``          yes
attn_top   2      4,705 (1,353 in the top)    ``clk``          yes
attn_top   3      4,714 (1,354 in the top)    ``clk``          no
attn_top   4      4,713 (1,353 in the top)    ``clk``          yes
attn_top   5      4,705 (1,353 in the top)    ``clk``          yes
attn_top   6      4,713 (1,353 in the top)    ``clk``          yes
attn_top   7      4,714 (1,354 in the top)    ``clk``          no
attn_top   8      241                         ``ring_clk``     yes
=========  =====  ==========================  ===============  =======

Chains 0 to 7 of the top pass ``u_tile_w3`` to ``u_tile_w0``, the top's own
flops and ``u_tile_e0`` to ``u_tile_e3``, in that order. Every flop of both
levels is on a chain.

Both databases were stitched while the buffers that tied the old
``scan_out`` nets low were still left in place, so their netlists drive every
``scan_out`` port twice and the script fails on that. Two-state Verilator
still shifted every chain correctly. With those buffers removed by
``flow/scripts/dead_logic.tcl`` in a scratch session, as the stitching and the
ECO stage now do, both levels pass:

==========================================  ======  ======
netlist                                     result  time
==========================================  ======  ======
tile, ``4_place.odb`` as written            fail    43 s
tile, ``7_route.odb`` as written            fail    52 s
tile, ``7_route.odb``, dead logic removed   pass    50 s
top, ``4_place.odb`` as written             fail    179 s
top, ``4_place.odb``, dead logic removed    pass    191 s
==========================================  ======  ======

The script was seen to fail on scratch copies of the placed tile's netlist
with one fault each:

======================================  ====================================================
fault                                   result
======================================  ====================================================
``SI`` of one flop left open            chain 1 broken, 318 flops on no chain
``SI`` of one flop on its own ``QN``    chain 7 broken, 47 flops on no chain
``SE`` of one flop tied low             traced, then chain 4 wrong from its first bit (248
                                        of 484 bits)
no netlist, or no ``yosys``             fail before tracing
======================================  ====================================================

Four-state reset simulation
---------------------------

``scripts/reset_sim.py`` resets ``attn_top`` in Icarus Verilog from unknown
registers and checks that no control output is unknown afterwards. Its
testbench, ``scripts/reset_sim/reset_sim_tb.sv``, is not part of the sign-off
testbench.

.. code-block:: sh

   python3 scripts/reset_sim.py
   python3 scripts/reset_sim.py --tile-netlist build/attn_tile/6_final.v

Icarus compiles the files that ``designs/attn_top.json`` names, the SRAM models
in ``rtl/models`` and the kit's Verilog model of the clock gate. Icarus 13.0
compiles them without errors. Its "sorry" notes on constant part-selects in
``always_comb`` blocks only make those blocks sensitive to the whole vector.

Every register and memory word starts as X. The testbench holds ``in_valid``
and ``ring_in_valid`` low, the other stream inputs at zero, ``out_ready`` high
and ``scan_en`` and ``test_mode`` low. It asserts both resets at the start for
their minimum lengths, 16 ``clk`` cycles and 8 ``ring_clk`` cycles, with
``clk`` at 941 ps and ``ring_clk`` at 10 ns, releases them and runs 800
``clk`` cycles. In the middle of every ``clk`` cycle it checks the outputs
below for X and Z, from the edge at which the reset has cleared them:

==============================================================  ===========================================
outputs                                                         checked from
==============================================================  ===========================================
``in_credit``, ``out_valid``, ``out_last``, ``scan_out[7:0]``   ``clk`` edge 4 after ``rst_n`` falls
``ctl_out`` and ``scan_out`` of every tile                      ``clk`` edge 7 after ``rst_n`` falls
``ring_out_valid``, ``scan_out[8]``                             ``ring_clk`` edge 3 after ``ring_rst_n`` falls
``out_data``                                                    while ``out_valid`` is high
``ring_out_data``                                               while ``ring_out_valid`` is high
==============================================================  ===========================================

The core reset passes the two synchroniser stages and the reset spine's center
stage, so the center's registers take it at edge 4 and the far tiles' at edge
7 (integration notes, Reset spine). The ring node's reset passes its own
two-stage synchroniser and reaches the node's registers at edge 3. Checked
from one ``clk`` edge earlier, ``in_credit``, ``out_last`` and the far tiles'
outputs are still X.

``out_data`` and ``ring_out_data`` may be X while their valid is low, as the
interface description allows. No beat is sent, so ``out_valid`` stays low and
``out_data`` is not checked here. After the 800 cycles the testbench reads
``ID``, ``CAP``, ``STATUS`` and ``GROUPS`` over the ring, so that
``ring_out_data`` is checked with its valid high.

``+core_reset_cycles``, ``+ring_reset_cycles`` and ``+run_cycles`` change the
lengths, and ``+idle_unknown`` drives X on the stream's and the ring's data
inputs while their valid is low. An error from one of the RTL's assertions
also fails the run. ``--rtl`` reads the RTL from another folder.
``--tile-netlist`` links a tile netlist as ``attn_tile``, with the Liberty
cell models and clock gate model of the scan shift simulation.

=========================================  =================================================
run                                        result
=========================================  =================================================
RTL                                        pass in 2 s: two credits, ``ID`` 0x4D415454,
                                           ``CAP`` 0x5000, ``STATUS`` 0x1, ``GROUPS`` 0
RTL, ``+idle_unknown``                     pass
``+core_reset_cycles=0``                   fail: ``in_credit``, ``out_last`` and the
                                           tiles' ``ctl_out`` X from edge 4 on, and the
                                           output unit's assertions fire
``+ring_reset_cycles=0``                   fail: X in the data of the ``CAP``, ``STATUS``
                                           and ``GROUPS`` responses
copy without the reset of ``out_last``     fail: ``out_last`` X in every cycle
copy without the reset of ``in_credit``    fail: ``in_credit`` X through the reset
``+core_reset_cycles=2`` or ``3``          pass
``+ring_reset_cycles=2``                   pass
placed tile netlist as written             Icarus stops: the ``scan_out`` bits of each tile
                                           have two drivers
routed tile netlist, dead logic removed    fail in 91 s: the top's outputs and every
                                           tile's ``ctl_out`` stay known, but some
                                           ``scan_out`` bits of every tile are X in
                                           every cycle
final tile netlist of ``tile-08``          fail in 68 s: 5,778 unknown samples; those
                                           reported are X only in tiles' ``scan_out``
                                           bits
final tile netlist of ``tile-09``,         pass in 67 s
``scan_out`` gated by ``scan_en``
=========================================  =================================================

Shorter resets pass because every register resets synchronously and takes its
reset in one edge. The minimum lengths of the interface description cover the
configuration handshake and the credits, which this simulation does not judge.
A tile chain can end on a pass register without a reset (``val_lanes``,
``key_lanes``, ``part_lanes``, ``store_out`` and accumulator words). Up to
``tile-08`` its ``scan_out`` showed that register in the functional mode,
which stays X until data passes. The stitcher now gates each such chain's
``scan_out`` with ``scan_en``, so it is low as in the RTL, which drives
``scan_out`` low. The top's own netlist is not simulated here, because the
top is read as RTL.

Arming of the tile accumulator's check
--------------------------------------

The tile accumulator checks that a swap never meets a shift. Its ``rst_n``
comes from the top's reset spine, whose registers start unknown: at the far
tiles six registers (two synchroniser and four spine stages) stand in front
of it, so from a random start it can show up to six low cycles before the
core reset reaches it, while the top's controls are still unreset. The check
therefore arms once ``rst_n`` has been low for eight edges running; the
core reset is at least 16 cycles long. The check and its counter stand under
```ifndef SYNTHESIS``, so synthesis does not see them.

``scripts/arming_check.sh``, run by ``make check``, builds
``tb/attn_tile_accumulator_check_tb.sv`` around the accumulator in Verilator
and drives a swap into a shift after resets of 7 and 8 cycles:

=========================================  =================================================
RTL                                        result
=========================================  =================================================
check armed after eight low cycles         pass: quiet after 7, fires after 8
check armed at the first low cycle         fail: fires after 7 (and after a single low
(commit 51eade5)                           cycle)
=========================================  =================================================

The same Verilator build of the whole bench with ``+verilator+rand+reset+2``
did not fire the old check in 24 random starts of the ``workload`` run; the
failing case came from sign-off's gate-level run of the final top netlist of
``top-18`` (first random start, 4 ns, in ``u_tile_w3``).

Unit benches of the configuration handshake
-------------------------------------------

Three scripts, run by ``make check``, simulate the ring node and the
configuration receiver without the rest of ``attn_top``, with ``ring_clk`` at
10 ns. Each builds its bench in ``build/sim/NAME``, or in the folder given as
its argument, and prints a line per step. A missing tool, a failed build or a
run that does not end in ``PASS`` fails the script.

``scripts/config_engine.sh`` builds ``tb/attn_config_engine_tb.sv`` in
Verilator and runs it with ``clk`` at 941 ps (seeds 1 and 2) and at 10 ns
(seed 3). The center description (Configuration handshake) says what it writes
and checks, and gives the longest time that it measured from a burst's last
write to the core copy.

``scripts/config_crossing.sh`` builds ``tb/attn_config_crossing_tb.sv`` in
Verilator and sweeps a core reset across the handshake. ``ring_clk`` rises at
1.234 ns plus multiples of 10 ns. Each case applies both resets, restarts
``clk`` at a multiple of 10 ns, writes a new ``CAP`` and sets the core's status
words to 0xA and 0x5A5A, which the core reset returns to 0. The core reset
starts 700 ns to 820 ns into the case in 100 ps steps, which covers a whole
handshake round at both clocks, and lasts 16, 20, 24, 28 or 32 ``clk``
cycles. With ``clk`` at 941 ps and at 10 ns this gives 12,010 cases. A case
fails when:

- the node takes ``STATUS`` and ``GROUPS`` at a ``ring_clk`` edge less than one
  ``clk`` period after the receiver's status words changed
- the node's registers hold other words than those from before the reset or
  those from after it
- the core copy is not the case's ``CAP`` and its two derived values while
  ``cfg_ready`` is high
- ``cfg_ready`` and the status words from after the reset are not back within
  4 us

The run also fails when it saw fewer loads or changes of the status words than
cases.

``scripts/config_power_up.sh`` builds ``tb/attn_config_power_up_tb.sv`` in
Icarus, so that every register starts unknown. The bench holds 81 copies of
the ring node and the receiver, each with the top's two reset synchronisers
and its reset spine. Both resets are held for 100 ns at power-up and released
together. Each copy then gets a second core reset at its own start, 90 ns to
170 ns after that in 1 ns steps, either 16 ``clk`` cycles or 2 us long. The
core's group count steps every cycle, so the status words change under every
handshake. The bench reads ``STATUS`` and ``GROUPS`` in turn in every ring
cycle. A run fails on an unknown bit in any response, on a ring cycle without a
read response from 30 ns after the power-up reset, on a last ``STATUS`` other
than 0xA01 or a last ``GROUPS`` of 0, and when the starts at which the reset
ends the first round without a copy do not all lie inside the sweep. The
script runs ``clk`` at 941 ps, 3.3 ns and 10 ns with both reset lengths, three
runs at a time, each limited to 300 s.

The three scripts were run on the RTL of commit e93fcd7, and on copies with
the ring node and receiver of commit 19957dc or the receiver of commit
6d98d7c:

==============================  ===============================================  ======================================
script                          commit e93fcd7                                   older RTL
==============================  ===============================================  ======================================
``scripts/config_engine.sh``    pass in 36 s                                     19957dc: every run fails, the first
                                                                                 write of the sweep 16 ring cycles
                                                                                 apart misses ``T_cfg``
``scripts/config_crossing.sh``  pass in 29 s, nearest load 7.7 ns after a        19957dc: fail, 189 cases with a load
                                change at 941 ps                                 under one ``clk`` period after a
                                                                                 change, all at 941 ps
``scripts/config_power_up.sh``  pass in 13 s                                     6d98d7c: every run fails, with
                                                                                 unknown reads at 17 to 40 of the 81
                                                                                 starts
==============================  ===============================================  ======================================
