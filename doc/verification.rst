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
``core_ready`` must read 0. Reserved status bits must read 0.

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

Resets
------

A run starts with both resets asserted. ``ring_rst_n`` is released after ten
ring cycles and ``rst_n`` after 150 ``clk`` cycles. With ``+reset`` the
testbench places each reset at a random beat between 15 % and 85 % of the
stream. A core reset holds ``rst_n`` low for 16 cycles and a ring reset holds
``ring_rst_n`` low for 8 ring cycles, the minimum lengths. In ``core_reset``
the second core reset lasts 480 cycles, and the agent reads ``STATUS`` and
``GROUPS`` during it. With ``both`` the two resets start in a random order at a
random offset.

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

======================  ============  ======  =======  =======  =====================================================================
run (``+test=``)        case          sender  output   reset    checks
======================  ============  ======  =======  =======  =====================================================================
``workload``            workload      fast    none     none     sustained stream, chunk and boundary figures (R3)
``back_to_back``        back_to_back  fast    none     none     one-chunk groups back to back (A2)
``drain_backpressure``  long_group    fast    windows  none     long lows at each drain window (R2)
``masked``              masked        fast    random   none     masked and all-masked groups (R7)
``exponents``           exponents     gappy   none     none     query and key exponents (R4, A8)
``cap_change``          cap_change    fast    none     none     cap written between groups (R8, S2)
``fast_sender``         small_cap     fast    none     none     credits answered in the next cycle (R1), caps 1.0 and 10.0 (A3)
``core_reset``          protocol      fast    none     core, 3  core reset in mid-traffic (R6, A6), error flags cleared and set again
``ring_reset``          workload      fast    none     ring, 3  ring reset in mid-traffic
``both_resets``         random        fast    none     both, 3  both resets from random points
``gappy``               workload      gappy   windows  none     odd gaps and drain pauses (S1), beats without credit
``random``              random        gappy   random   none     random mix
======================  ============  ======  =======  =======  =====================================================================

The seeds are 1 in the runs not named here, 2 in ``masked``, 3 in
``exponents``, 4 in ``core_reset``, 5 in ``ring_reset`` and ``random``, 6 in
``both_resets`` and 7 in ``gappy``.

Each check was seen to fail during bring-up, against a behavioural stand-in of
``attn_top`` with one fault planted at a time: a wrong output bit, data that
changes while refused, a third credit, a slow chunk, an accepted cap above
10.0, a wrong ``GROUPS``, a beat taken without credit, a hop count not
decremented, beats taken before the first credits, a missing ``kind_error``,
``out_valid`` during reset, ``core_ready`` during reset, and a ring frame
answered in the third cycle after ``ring_rst_n`` rises.

Results on the RTL
------------------

The runs were made on the RTL as it stood when the register ring, the output
and the configuration handshake were first in place. The build takes 31 s with
four jobs, and the twelve runs take about 2 s together.

======================  ======  ===================================================
run                     time    result
======================  ======  ===================================================
``workload``            0.21 s  pass, ``chunk_cycles`` 256, ``boundary_cycles`` 264
``back_to_back``        0.17 s  pass
``drain_backpressure``  0.15 s  pass
``masked``              0.12 s  pass
``exponents``           0.12 s  pass
``cap_change``          0.13 s  pass, ``chunk_cycles`` 256
``fast_sender``         0.14 s  pass, ``chunk_cycles`` 256
``core_reset``          0.17 s  pass
``ring_reset``          0.07 s  fail, see below
``both_resets``         0.12 s  fail, see below
``gappy``               0.29 s  pass
``random``              0.27 s  pass
======================  ======  ===================================================

``ring_reset`` and ``both_resets`` fail at the first ring reset in
mid-traffic (1,088 ns and 1,648 ns). The ``CAP`` write of ``0x1000`` that
arrives at the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises is
answered one cycle later with a response carrying ``CAP`` = ``0x1000``, so the
write took effect. The interface description says that a frame arriving within
three ``ring_clk`` cycles after ``ring_rst_n`` rises is lost. The frames at the
first and second edges are lost as stated. Either the node must lose one more
cycle or the interface description must say two.

Not covered
-----------

The testbench does not check ``scan_out`` or the shift mode. It runs with
``ROWS_IN_FLIGHT`` as the RTL sets it and cannot override it. Resets are placed
at three random points a run, not in every cycle of the configuration
handshake. The value of a flag or of ``GROUPS`` inside its 72-cycle window is
only bounded, and ``core_ready`` is required to be 1 only after the first
credits. ``out_data`` and ``ring_out_data`` are not checked while their valid is
low, since the interface description does not say what they carry then.
Groups longer than 512 chunks, and the delay that a late drain adds to the
input, are not run. Memory read and write conflicts and the key index of each
value are left to the RTL's own assertions, because the testbench does not
look inside the design.
