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
     - bench in the build ``attn_top_r2`` (ROWS_IN_FLIGHT = 2)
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
     - bench run ``overrun`` (odd gaps and odd drain pauses); assertion in the
       accumulator bank wrappers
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
   * - A2
     - Groups G0 (full last chunk), G1 (one chunk) and G2 with a prompt
       sender. G2's query beats leave the skid buffer right after G0's last
       issue and overwrite the query exponents of G0's parity while G0's last
       six pairs have not yet reached the score stage.
     - high
     - The center writes a query beat's exponents when its issue slot
       reaches the score stage, behind the running group's last pairs.
     - bench run ``back_to_back`` with different exponents in every group
   * - A3
     - A score of -16 or less at cap 1.0 gives x = -2^28, whose 28-bit
       magnitude wraps to 0, so p = e^-1 instead of e^-2.
     - medium
     - x saturates symmetrically to 2^28 - 1.
     - ``small_cap`` run against the model
   * - A4
     - A group of 513 chunks at the cap with v = -128 overflows the 54-bit
       accumulator and gives +127.5.
     - medium
     - A group has at most 512 chunks. Beyond it both sums wrap, and the model
       wraps the same way.
     - model test; not run on the RTL (the bench's runs are far shorter)
   * - A5
     - Output backpressure of 16 cycles in the next group's second window
       delays its fourth window, and the input, by 16 cycles, not by a window.
     - medium
     - The interface now states that a late drain delays the next window that
       needs loads by its lateness.
     - bench run ``drain_backpressure`` (the figure is not checked)
   * - A6
     - STATUS read during a long core reset returns ``core_ready`` = 1 and the
       old GROUPS, since no handshake completes.
     - medium
     - The ring node synchronises the core reset itself and clears
       ``core_ready`` from it. The interface states what the other fields
       return.
     - bench run ``core_reset`` reads STATUS during the reset
   * - A7
     - A register behind a clock gate that closes in the first reset cycle
       keeps its random contents, and the first row change swaps them into a
       live row.
     - medium
     - Clock gates are held open during reset, and the reset clears the active
       and shadow sets.
     - four-state reset simulation; bench runs from random starts (gate level)
   * - A8
     - P_lo = 1 at E = 20 saturates to 2^33 - 1 and P_hi = -1 at E = 10 to
       -2^33, so s = -1 instead of the maximum.
     - low
     - The score is the exact sum, floored and saturated once.
     - model test ``test_score_saturation``; ``exponents`` run
   * - A9
     - The specification's sentence on bank phases claimed one bank read and
       the other written, while both chains shift in the same cycles.
     - low
     - The array description states the phases as built.
     - assertion in the accumulator bank wrappers
   * - A10
     - p = 1.0 is unreachable, since T never reaches 2^31.
     - low
     - The specification states the largest probability, 2^31 - 112.
     - model test of the probability range

Findings on the registered score step and the tile's edge budgets
-----------------------------------------------------------------

The score unit gained a register stage, the tile's ``prob_out`` a register of
its own without a reset, the tile edges a 25 ps hold budget and ``rst_n`` a
budget of a quarter period. A reviewer who had only the requirements, the
changed descriptions and the RTL difference checked them with the bench and a
probe of the center's ports in simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The array description's issue and window tables, moved one cycle for
       the extra stage, were one cycle late: the probe measured ``out_p`` at
       s+33, the value read at s+32 and the far tile's p at s+38. The
       specification's latency table added up to 40 but gave 39.
     - medium
     - The tables were restored to the measured cycles, and the
       specification's table now counts three hops from the far tile to the
       center and the center's output register (38, or 39 with two rows in
       flight).
     - review probe run ``workload``; the RTL constant ``FAR_PROB_DEPTH`` is
       checked against 40 by an assertion, but no bench figure measures the
       built depth
   * - B2
     - The descriptions said each tile registers the reset once, each bus has
       one pass register, and an output needs little or no hold delay.
     - low
     - The texts now describe the reset spine in the top, the second
       probability register, and a flop's 25 to 30 ps against the 33 ps that
       the output hold check asks.
     - reading
   * - B3
     - A ring reset asserted within a cycle of the end of a 16-cycle core
       reset: the first credit comes 8 cycles later, while the ring is still
       in reset (36 of 48 such runs, seeds 2 and 5 among them). Present before
       the score change too.
     - medium
     - A 16-cycle core reset is shorter than the two ``ring_clk`` edges the
       node needs to notice it, so a request pending through the core reset
       was still up after it, and the core took that copy. The receiver's
       acknowledge now resets high, and ``cfg_ready`` is set only by the
       second copy after a core reset, which the node can raise only after
       its own reset has won. First credits now come 29 to 103 cycles after
       ``rst_n`` rises.
     - bench run ``both_resets`` (``+resets=4 +seed=2``), which fails on the
       earlier RTL; 0 of 200 seeds fail at one and two rows in flight
   * - B4
     - From a random start, three RTL assertions (memory wrapper, accumulator,
       array control) fire in the first 3 ns, before reset acts.
     - low
     - The assertions of the memory wrappers, the array control and the
       exchange now arm only after a reset has reached them. The one in the
       tile's accumulator followed (bf994a7), once the top's gate-level runs
       showed it firing from every random start (run ``top-09``); its flag
       is read only by the check, and the tile's layout passed a whole
       sign-off run on the changed RTL. The netlist did change: synthesis
       then gave 485 more cells (run ``tile-09``). The top's final netlist of
       run ``top-18`` then failed the gate-level run from its first random
       start: the far tile's ``rst_n`` passes six registers that start
       random, and one low cycle among them armed the accumulator's check
       while the top's controls were unreset. That check now arms after
       eight low cycles running (the core reset lasts at least 16), and
       stands with its registers under ```ifndef SYNTHESIS`` (commit
       628b1b5; the tile then synthesises to 22,892 cells, from 23,377).
     - bench with ``+verilator+rand+reset+2`` (34 of 40 runs fired before the
       change); the sign-off's gate-level runs from random starts;
       ``scripts/arming_check.sh`` (quiet after a 7-cycle reset, fires after
       8; fails on the RTL before 628b1b5)
   * - B5
     - Whether a tile's unreset ``prob_out`` register can pass a stale swap
       marker or probability into its neighbour after a reset.
     - none found
     - The reset spine steps outward one cycle a tile, as fast as the bus, so a
       tile leaving reset samples the center's reset value. The probe found no
       stale sample in 3,129,492 tile cycles over 394 runs with core, ring and
       both resets.
     - review probe; ``scripts/reset_sim.py``
   * - B6
     - Found in run ``top-06``, not by the reviewer. The tile's constraints
       give ``rst_n`` a quarter of the period on the top's side, which
       assumes a spine stage beside each tile. Synthesis
       merged the east and west stages, whose inputs are equal, so one
       register drove both far tiles' resets and the placed top missed setup
       by 165 ps there.
     - medium
     - The east stages hold the reset inverted, so no stage equals its west
       twin.
     - run ``top-06`` (before the change); the bench's reset runs and
       ``scripts/reset_sim.py`` after it; run ``top-07`` placed it again: the
       reset paths left the worst list and the placed top met -48.0 ps
   * - B7
     - Found in run ``top-07``, not by a reviewer. The plan sends the buses
       across the outer memory column "on M5 to M7", but M5 and M7 run north
       to south, so over a memory (which blocks M1 to M4) M6 is the only
       horizontal layer. With 20 um pin channels filled with cells, the
       clock-treed top's global route overflowed by 23,519 over the memory
       groups and nowhere else.
     - high
     - Pin channels of 32 um, of which the outline counts 20 um for cells
       (die 8.0:1 in place of 7.8:1), and a global-routing reserve of 0.10 on
       M6 and M7, which carry no pins. This change to the floorplan has not
       had a review of its own.
     - run ``top-07`` (overflow 23,519 after the tree, 8,249 placed, 850
       placed with the smaller reserve); run ``top-08`` for the wider
       channels (no overflow)
   * - B8
     - Review of the floorplan change. Synthesis merged the equal west and
       east ``prob`` and ``ctl`` registers of the array control, so one
       register in the logic column drives ``prob_in`` and ``ctl_in`` of
       both tile 0s, up to 320 um of wire in ``top-08``. 37 and 38 tile input
       pins read up to 450 ps of slew at the slow corner on placement
       parasitics, which the flow does not see, because the tile's Liberty
       has no ``max_transition``. Setup still meets there by 470 ps.
     - high
     - The east copies of the probability bus and the control word are now
       held inverted, as the reset spine's are, so synthesis keeps 33 and 5
       registers of their own. A transition limit on the tile model's inputs
       is still open.
     - reviewer's sessions on ``build/attn_top_08`` (4_place, 5_cts) before
       the change; after it the top's netlist has the registers
       ``east_prob_inverted`` and ``east_ctl_inverted``, and the bench passes
       at both row counts; not yet placed
   * - B9
     - Review of the floorplan change. The outline counts only 20 um of
       each 32 um pin channel for cells, but no blockage keeps the rest
       free, so the placer filled the whole channel (1,605 um2 of cells in
       the west channel against about 881 um2 counted).
     - medium
     - Run ``top-09`` confirmed the risk: the west channel held 2,032 um2 of
       cells (83% density in its east half), and 24,600 of the detailed
       route's 31,442 reported violations lay there. The floorplan now puts
       a placement blockage beside each memory's halo on its pin edge and
       cuts the rows beneath it, and ``check_floorplan.py`` fails a pin
       edge without one. With 6 um (run ``top-10``) the channels' cells
       moved into the spine and the global route stopped with overflow;
       with 3 um (run ``top-10c``) it converged. Whether the channels then
       route in detail is open.
     - reviewer's session on ``build/attn_top_08/4_place.odb``; run
       ``top-09`` (router report and cell density of the routed database);
       the floorplan check on ``top-09``'s and ``top-10``'s placements
       (record ``check-01-bad-input``)
   * - B10
     - Review of the floorplan change. The die moves further from the
       outline's "about 7:1" (827.28 um, 8.0:1, 14% over 7:1), and the
       description's figure for the plan's cell count was stale (now 759 um,
       7.3:1). The least channel width that routes after the tree was not
       searched.
     - medium
     - Figures corrected; the outline stays open in the README's table.
     - arithmetic from the floorplan scripts
   * - B11
     - Review of the floorplan change. The top's static drop was estimated
       at 7.0% (VDD) and 2.8% over the tiles for an earlier outline, against
       the top's 2.0% share, and not again for the new one.
     - medium
     - Sign-off's ir check on the routed top of ``top-09`` read 8.94% on VDD
       and 7.55% on VSS at ``u_scale_ping``. The grid was rebuilt (86b6f51):
       M7 to M9 every 10.8 um, M8 and M9 2.0 um wide, a grid of their own
       for the small memories and M6 straps of the tiles' own. Sign-off's
       ir check alone, on a copy of ``top-09``'s final database with that
       grid rebuilt on it, passed at 1.91% on VDD and 1.80% on VSS, worst at
       the scale memories. A whole run on a layout built with the grid is
       open.
     - estimate in the supply feed points section of the flow description;
       ``signoff run signoff/attn_top.toml`` on ``top-09``; ``signoff run
       --only ir`` on the regridded copy (record ``top-10``)
   * - B12
     - Review of the floorplan change. The feed points are generated by
       hand for one die width; the VDD bumps of pair 37 lie off a die
       narrower than about 814 um.
     - low
     - The generator now runs in the grid stage of the Makefile, so the
       ``[power]`` section follows every new grid and git shows a change;
       it names the database and die it read.
     - reviewer's check of all 285 points on ``build/attn_top_08/3_pdn.odb``
       (every point on a strap of its own net); a second reviewer found all
       285 points of the rebuilt grid on their own net's strap
   * - B13
     - Review of the floorplan change. The reasons given for the M6 and M7
       reserve said that no pin lies there; the ring and scan ports do, at
       the die's edges. The width table and the placed figures of the
       floorplan description were stale. M6 over an inner memory column
       carries about 1,026 crossing nets against 1,229 tracks at the new
       reserve, a risk for the detailed router.
     - low
     - Wording, table and figures corrected. The detailed route will show
       whether the reserve holds.
     - reviewer's sessions; run ``top-08``
   * - B14
     - Review of the grid change. The first rebuilt grid had M7 straps
       1.088 um wide; the kit's deck allows 0.64 um (M7.W.2).
     - high
     - M7 is back at 0.544 um every 10.8 um (86b6f51); the tiles' own M6
       straps made up the drop (1.73% against 1.77%).
     - reviewer's run of the kit's deck on the grid's shapes of
       ``3_pdn.odb``: 166 M7.W.2 markers, one a strap
   * - B15
     - Review of the grid change. VDD and VSS straps of 1.6 and 2.0 um on
       M8 and M9 stood 0.4 um apart; straps 1.0 um or wider need 1.0 um
       (M8.S.8, M9.S.8). ``top-09``'s grid broke it too.
     - medium
     - The pairs now stand 1.0 um apart (86b6f51).
     - reviewer's run of the kit's deck on the grid's shapes: 9 M8.S.8 and
       76 M9.S.8 markers; in ``top-09``'s sign-off DRC 5 and 25
   * - B16
     - Review of the grid change. The denser M7 straps cross the pin
       channels, where ``top-09``'s signals used 42% of M7 and 49% of M5
       over the west channel; the change's reason quoted the center third's
       9.7%. The small memories' M6 straps take about 38% of M6 over the
       scale memory, where ``top-09``'s signals used 41%.
     - medium
     - The M7 straps are again 0.544 um wide, 11% of M7's tracks over a
       channel against 23% for the first rebuilt grid and 4% in ``top-09``.
       The detailed route of ``top-10`` shows whether the channels route.
     - reviewer's measurement on ``top-09``'s routed database; run ``top-10``
   * - B17
     - Review of the floorplan check. ``check_pin_channels`` failed a good
       floorplan whose logic column is under about 78 um, since the scale
       and accumulator memories then face each other; and it passed a
       channel blocked across its whole width.
     - low
     - It now looks only at the key and value memories, and also fails a
       blockage over a channel's counted middle.
     - reviewer's broken copies ``narrow.odb`` and ``fullblock.odb``; record
       ``check-01-bad-input``
   * - B18
     - Review of the floorplan change. Stale text: the bump pattern counted
       strap pairs at the old pitch, the first drop table called the old
       grid "as built", the die and column widths were ``top-08``'s, and
       the flow description said the floorplan check holds the blockages
       without saying it runs only at ``make signoff`` for the top.
     - low
     - Corrected.
     - reviewer's comparison of the text with ``3_pdn.odb``
   * - B19
     - Review of the wider pin channels (38.9 um, run ``top-13``). The
       top's floorplan check allows an outline of 6.5:1 to 8.0:1 and fails
       the new 8.10:1 die (839.8 x 103.7 um).
     - high
     - Open and listed in the pending list with its figure; the bound stays.
       Keeping the input block in the logic column instead of widening the
       channels would give the width back.
     - ``scripts/check_floorplan.py attn_top build/attn_top_13/4_place.odb``:
       ``FAIL outline 839.8 x 103.7 um, 8.10:1``
   * - B20
     - Review of the global route's repair step. It inserts buffers without
       ``global_connect``: ``top-13``'s ``6_groute.odb`` has 32 cells
       (``wire11661``, ``load_slew11667`` ...) with unconnected supply pins,
       which the finish stage connects only later.
     - medium
     - The step now runs ``global_connect`` after repair (route.tcl). The
       route of ``top-13`` started from the database without it.
     - reviewer's count of unconnected supply pins: 0 in
       ``6_groute_raw.odb``, 32 in ``6_groute.odb``
   * - B21
     - Review of the wider pin channels. The inner memory column is placed
       at the snapped width of one memory and the channel, while the
       group's width snaps two memories and the channel together: at
       38.9 um the value column runs 0.418 um past the group into the
       logic column's margin, the channel is really 39.326 um, and the
       gap from the east key column to tile e0 is 3.902 um against 4.536.
       At 32 um the sums fitted with 0.014 um to spare.
     - medium
     - The group's width is now the snapped width of one memory and the
       channel plus a snapped memory (outline.tcl): the floorplan of that
       flow has the value column end at 364.162 um and the logic column
       start at 364.176 um, the die 840.672 um (8.11:1). Not yet placed or
       routed.
     - reviewer's macro boxes on ``build/attn_top_13/2_floorplan.odb``
       (``u_kv_v_lo_ping`` at 330.912 to 364.162 um, logic column from
       363.744 um); the same print on the corrected floorplan
       (``build/fp14/2_floorplan.odb``)
   * - B22
     - Review of the repair step. It repairs setup only, and hold at FF
       after the step stayed at -14.7 ps although the global step's hold
       repair ended at +10.0 ps on its own view: the same loss of a repair
       before the last incremental route, for hold.
     - medium
     - Open. A trial on ``top-15``'s saved route with hold repair (and the
       top's setup moves, B23) inside the step met hold at both corners
       (+9.4 ps at FF) and missed setup by 6.5 ps at one endpoint, against
       +10.0 ps and -4.4 ps with the flow's step. Separated on
       ``top-17``'s saved route, hold repair alone in the step met hold
       (+0.9 ps at FF) but left setup at -31.6 ps (TNS -852.8 ps), against
       +2.1 ps and -10.9 ps with the flow's step, so hold stayed with the ECO
       stage. Since the step delays the sums' clock gates (``top-23``) it
       repairs hold as well: the delay left the scan paths into the sums
       at -49.8 ps of hold at SS. On ``top-23`` the step ended at -23.3 ps
       of setup on the global route's estimate, its worst path through a
       hold buffer (136.8 ps) on a sums register's D pin, and hold at
       +2.7 ps at SS and -2.7 ps at FF (an ``in_data`` input register).
     - record ``top-13`` (saved route -14.6 ps, repair step -14.7 ps);
       records ``top-15``, ``top-17`` and ``top-23``
   * - B23
     - Review of the route stages. Setup repair in both route steps uses
       every move, with cloning and load splitting, while the top's settings
       keep them out at placement (``setup_repair_moves``) because they made
       no progress there.
     - low
     - Kept as it is. On ``top-17``'s saved route the repair step with the
       top's moves alone ended at -10.4 ps (TNS -41.1 ps), against +2.1 ps
       with every move.
     - ``6_grepair.log``: ``Repair move sequence: UnbufferMove VTSwapSpeed
       SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove``; record
       ``top-17``
   * - B24
     - Review of the change's records and comments. The figure "-6.8 ps
       against -98.6 ps after the global route's repair" credited the
       wider channel with a gain that was mostly there after the tree
       (-2.3 against -73.7 ps), and the new code comments told run history
       at length. A trial width from ``PIN_CHANNEL`` is not tracked by make
       and not visible in the database.
     - low
     - The comments are shortened to the reason and the record's name; the
       records give both stages' figures. The trial override is named in
       each record that used it.
     - reviewer's reading of settings.tcl, route.tcl and backend.tcl
   * - B25
     - Review of the configuration change (engine with a waiting write and a
       finished triple, request synchroniser reset high). Both resets at
       power-up, then a core reset of 16 ``clk`` cycles while the first
       round after them is under way: the node ends that round on the
       acknowledge that the reset forces high and takes status words that
       the receiver never loaded. STATUS bits 8 to 11 and GROUPS read
       unknown for the reset and one round after it (6 unknown reads with
       the reset 150 ns after both resets, 203 with a 2 us reset; window
       126 to 156 ns at ``clk`` 941 ps, 100 to 145 ns at 10 ns).
     - medium
     - The receiver loads the status words wherever its acknowledge rises,
       at a copy and at the first edge of a core reset, with the core's
       values from before the reset.
     - ``scripts/config_power_up.sh`` (fails on the receiver before the
       change, passes after it)
   * - B26
     - Review of the same change, claims tried and not broken: every legal
       CAP write reaches the core copy within ``T_cfg`` at any write rate;
       the copy is always a consistent triple; STATUS and GROUPS are at most
       ``T_cfg`` old; the node never takes the status words within one
       ``clk`` period of a change; the first credits come within two
       ``T_cfg`` and never from a node in its reset; no deadlock. About 520
       seeds of the node and the receiver alone, with a synchroniser model
       that resolves late inputs at random, ``clk`` from 941 ps to 10 ns at
       random phases, overlapping resets in both orders and CAP bursts of up
       to one write a cycle. Two weaknesses of that bench remain: raising
       ``cfg_ready`` at the first copy after a core reset and raising the
       request without waiting for the acknowledge low were not caught.
     - low
     - None needed for the claims. The two-copy rule and the request's wait
       for the acknowledge low have no bench that fails without them.
     - reviewer's unit benches, outside the repository;
       ``scripts/config_engine.sh`` and ``scripts/config_crossing.sh`` for
       the first and fourth claims
   * - B27
     - Review of the same change. The center description said the reset CAP
       reaches the core 15 ring cycles after the ring reset ends; from
       ``ring_rst_n`` rising it took 15.3 to 16.2 ring cycles with ``clk`` at
       941 ps and 18.0 to 18.9 at 10 ns.
     - low
     - Restated as at most 17 and 19 ring cycles after ``ring_rst_n`` rises.
     - reviewer's unit bench, outside the repository
