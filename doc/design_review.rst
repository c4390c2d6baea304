Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. Each row is a failing case that
a reviewer worked through, the fix that the specification now carries, and the
test or run that covers it. Later changes to the architecture were reviewed the
same way, and their findings follow in the second table.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A credit returned when a buffer's final row starts lets a fast sender
       write keys into a single-port key or scale macro while that row still
       reads it, about 30 clashes a macro.
     - high
     - The credit is returned a fixed lead before the last key read, equal to
       the shortest credit-to-write time plus a four-beat skid buffer. A chunk
       starts only when its last beat is written.
     - bench run ``fast_sender``; assertion in every SRAM wrapper that no
       macro sees a read and a write in one cycle; ``FIGURE chunk_cycles``
   * - R2
     - Output backpressure during a drain lets the next group restart a
       denominator that the drain still divides by.
     - high
     - Two denominator sets selected by group parity. A group does not start
       while its set is draining.
     - bench run ``drain_backpressure`` against the model
   * - R3
     - The value read 37 or 40 cycles after its key pairs p of key k with the
       value of key k-6 or k-9.
     - high
     - The value read delay is the key-read-to-probability depth at the
       center less the value's own read stages.
     - workload run against the model; assertion that value and probability
       carry the same key index when they leave the center
   * - R4
     - Query block exponents never applied, so unequal exponents per half
       average the wrong values.
     - high
     - The center holds eight query exponents, double-buffered with the query
       banks, and adds them to the key exponents.
     - bench run ``exponents`` against the model
   * - R5
     - At ROWS_IN_FLIGHT = 2 the exchange loads the pair of rows that it has
       just stored.
     - medium
     - At 2 all four rows stay in the tile for the whole group. The chain is
       used only at group boundaries.
     - bench with ROWS_IN_FLIGHT = 2 in a build of its own
   * - R6
     - The credit count after a core reset is undefined, so a sender can hold
       three credits.
     - high
     - Both counts start at zero with the core reset. The engine pulses two
       credits once the far tile is out of reset and the configuration copy
       has arrived, and flags beats before that.
     - bench run ``core_reset``
   * - R7
     - An all-masked group divides 0 by 0.
     - medium
     - A row with l = 0 gives +0.0, and a cap outside 1.0 to 10.0 is rejected.
     - bench run ``masked``; CAP write above 10.0 in every run
   * - R8
     - A cap change between back-to-back groups splits a group between two
       caps.
     - medium
     - Two applied copies and a parity bit on every issued pair.
     - bench run ``cap_change`` against the model
   * - S1
     - One idle cycle in the stream, or an odd drain pause, moves an exchange
       by one cycle, so the read of one index and the write of another meet in
       one single-port accumulator bank for eight cycles.
     - high
     - Row changes start only on even cycles of a free-running phase bit, and
       a paused drain resumes only on its bank's read phase, so one bank is
       only read and the other only written in every cycle.
     - bench run ``gappy``; assertion in the accumulator bank wrappers
   * - S2
     - The plan does not say when a group takes its cap. Taking it with the
       query beats lets the group after next overwrite the cap that the
       running group's last keys still need.
     - medium
     - A group takes the core's current copy when its first key is issued. A
       CAP write reaches the core copy within 64 ring cycles of its response.
     - bench run ``cap_change``
   * - S3
     - Holding a credit at a group boundary until the next group starts idles
       the engine for the credit-to-write time in every group.
     - medium
     - Credits are returned at the normal lead. Query beats of the group after
       next wait in the skid buffer until the running group's last key has
       been issued, and query banks are selected by group parity.
     - bench figure ``boundary_cycles`` with a fast sender

Findings on the changed architecture
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - With a hop-counted load bus and one time-slotted store bus, the round
       trip to tile *i* is 2(i + 1) cycles longer than to tile 0. Over a
       window the offsets add up to 48 slots on each side, which is not a
       multiple of the 32 slots, so either the store bus collides or the
       load-to-store offset is not constant and the banks clash.
     - high
     - The shadow sets of one side form one shift chain that enters at tile 0
       and returns from the far tile on a pass-through store bus, so every
       word has the same read-to-write offset.
     - every bench run; assertion in the accumulator bank wrappers
