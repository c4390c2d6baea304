# Millrace-ATTN

Millrace-ATTN is the soft-capped decode attention engine of an edge LLM
inference accelerator. It computes attention for one grouped-query group of
four query heads with head dimension 64, with a tanh soft cap on every score,
INT8 queries, keys and values, and BF16 outputs. It is built on ASAP7 at
1.0625 GHz (941 ps) as eight copies of one logic-only tile (`attn_tile`)
around a top level (`attn_top`) that holds twelve SRAMs.

![Routed top level](runs/attn_top_routed.png)

The picture shows the routed and filled top of run `top-18` after its ECO
stage (commit 229ac52 for the route, 8f12712 for the ECO stage and finish):
four tiles on each side, the two SRAM groups with their 38.9 um pin channels
and the center's logic column. Sign-off ran on it in full (record `top-18`).

**The design is not signed off.** The tile is: built by `make signoff` from
a clean clone, its routed layout passes every check of a whole sign-off run
and its figures are recorded (`SIGNOFF PASS attn_tile`, runs `tile-12` and,
on new machines, `tile-14`, `tile-15` and `tile-16`, setup +12.4 ps, hold +9.0 ps). The top was last
signed off in run `top-18` (below), from RTL before the configuration mends
listed next; its open checks stand in `signoff/pending`. The top of the
current RTL has been built through its global route three times, figure for
figure (`top-26`, `top-27`, `top-28`: -33.7 ps of setup on the global
route's estimate, no overflow), but its detailed route has not converged:
`top-28`'s, capped at ten passes (2 h 35 min), kept 1,063 violations, 556 of
them where the logic column meets the spine beside the west value memories,
a strip in which repair had piled about a fifth of its repeaters (records
`top-27`, `top-28`). Extracted, that route reads -24.6 ps of setup and
-15.5 ps of hold at FF. `top-28` then ran the ECO stage (its route capped
at four passes, which left 9,662 violations), finish, the views and `make
timing-model-top`, which passes at both corners on the models written
without a driving cell. Its sign-off run (`make signoff-top`, started on
that layout) fails: setup -30.0 ps at SS, hold -42.3 ps at FF, 104 shorts
(lvs) and 9 slew pins (electrical), all from or beside the unfinished
route (`signoff/pending`); gatesim, equiv, crossings, clocks and the other
checks that had finished by the record pass (record `top-28`). The mends
below are therefore laid out but not signed off at the top, and the top's
GDS of record without route violations is still that of `top-18`, before
the mends.

Since `top-20`:

- Configuration handshake (ring node and configuration receiver, commits
  200d8a9 and f8fbeb5). CAP writes 25 ring cycles apart or closer kept the
  node's engine restarting, so no round ran: the core kept the old cap,
  STATUS and GROUPS went stale, and after a core reset no credits came. The
  engine now takes two steps a cycle, a write during a run waits for its
  end, and the rounds always send the last finished triple (`T_cfg` 32 ring
  cycles with `clk` at 941 ps, 41 at 10 ns, at any write rate). The
  receiver's request synchroniser resets high, so after a core reset the
  status words never change while the node can take them, and they also
  load at the first edge of a core reset, so a reset during the first round
  after power-up no longer leaves them unknown (design review rows B25 to
  B27). The testbench's `cap_change`, `overrun` and `core_reset` runs and
  the unit benches `scripts/config_engine.sh`, `scripts/config_crossing.sh`
  and `scripts/config_power_up.sh` fail on the previous RTL and pass now.
  The top grows by about 300 cells and one width step (841.536 um, 8.12:1).
- The top's timing models are written without a driving cell (views mode of
  its constraints), and `make timing-model-tile` and `make timing-model-top`
  compare each level's models with its routed layout within 1 ps (the
  tile's pass; a tile model written with the BUFx4 driving cell fails by up
  to 29.2 ps). The top's models of top-28 pass it (0.000 ps on each arc).
- The interface description states when each reset acts, the edges at
  which beats set `early_error`, undefined bits and writes, one-chunk groups
  under stalls, the bounds on `out_last` and on the first credits, and the
  range of the `clk` period.
- The top's global route repair step delays the clock gates of the
  denominator sums by three `BUFx4` each (`useful_skew_gates`) and then
  repairs setup and hold on the placement estimate inside one incremental
  route. The tree clocked the probability unit's tag registers about 90 ps
  after the sums they feed, and those paths kept -61.8 ps after the global
  step's repairs; with the gates delayed the step ends at -23.3 ps (TNS
  -202.4 ps against -4,358.4 ps) and takes 6 minutes. Its earlier form,
  repair on the global route's parasitics inside an incremental route,
  stopped with GRT-0228 on `top-23`.
- The top's global step only routes, and the repair step does all the
  repair at the global route, on the placement estimate: the global step's
  repair on global-route parasitics took over two hours and ended 13.4 ps
  better on the global route's estimate (trial `top-24g`); the top now
  reaches its saved global route 25 minutes after the tree.
- The tree stage moves the tree builder's dummy loads beside their branch
  buffer and no longer lets them keep a branch buffer from moving to its
  leaves (leaf stages of 110 to 230 ps came down to 75 ps at most, record
  `top-25`), and feeds the branch buffers above late port registers from
  the net above their parent: on `top-25`'s tree all of them hung below one
  subtree that runs back and forth across the west pin channel, and no port
  register stays more than 35 ps after the mean on the stage's estimate
  (trial `top-25p`).
- The grid stage's rewrite of the top's supply feed points in the sign-off
  configuration kept only what comes before the `[power]` section, so the
  `[[retimed]]` entries after it were dropped from every build's working
  copy; it now keeps the tables after the section.
- Function checks on `top-23`'s netlists: gatesim passes all 24 items, and
  rtl passes every item once the sign-off configuration lists, under
  `[[retimed]]`, the registers that synthesis removes as constant or
  merges into others (each bit's fate from the synthesis log; 11,294 of
  11,296 registers proved, the rest on random runs without a difference).
  Without the entries the check found no partner for 164 RTL registers and
  failed thousands in cascade. Both pending rows are gone (record
  `top-23`).
- The top's floorplan has an optional density limit beside the pin
  channels' free strips (`pin_channel_partial`, off). On `top-23`'s netlist
  it lowered the densest channel bins from 93-96% to 57-74% but left setup
  worse before the global route's repair (-99.6 ps, TNS -43,251 ps, against
  -84.2 ps and -10,372 ps; trial `top-23p`), so it stays off.

`top-18`, the last top signed off (`SIGNOFF FAIL attn_top`, 19 passed),
found:

- ir and electrical pass every item. The mended grid holds the VSS drop
  under 2% on a routed layout of the flow.
- slack: setup -45.6 ps at SS on the `in_data` input paths (35 endpoints),
  behind a wire buffer and two HB4 hold cells that the ECO stage added while
  it timed every net it changed with no wire at all (the stage now
  estimates them); hold -16.2 ps at SS and -12.5 ps at FF on one scan path
  into the divider.
- clocks: 60 `in_data` input registers up to 61.4 ps after the mean clock
  arrival at SS, against the 47.05 ps port skew limit, behind a branch buffer
  that the tree builder had left 90 um from its leaf buffers (the tree stage
  now moves such buffers).
- routing: one M3 spacing violation to a VDD strap in the west pin channel.
- rtl: 2 registers and 16 memory inputs whose next states differ from the
  RTL; on `top-23`'s netlists it was traced to registers that synthesis
  removes or merges, and passes with them listed (above). gatesim: the
  first random start, fixed as above.

Open work, in order:

- Route the top. Repair's repeaters on nets that cross the memory columns
  land on the memories and the legaliser piles them on the columns' edges
  (1,072 of 5,365 in the 24 um east of the west value memories on
  `top-27`); moving them on towards their loads after the repair step thinned
  the pile but cost 25.6 ps of setup and left more violations after each of
  the route's first six passes (trial `top-27p`), so the repeaters of those nets need a place, or a count, that
  the placement and repair choose with the memories in view. With that
  corner cleared, the east pin channel beside its free strip, with its own
  pile of repeaters and the output block's lane clock gates, held most of
  the trial's violations; 490 of that pile's 664 repeaters carry the
  `u_input.kv_wr_data` registers' bits from the west pin channel, where
  those registers stand, to the east group's memories. Holding those
  registers in the column's middle during the global placement took the
  piles off the column's edges but not out of the channels, and left setup
  24.7 ps worse after the tree (trial `top-27b`). Placing the repeaters
  again by an incremental global placement lengthened the placed wire by
  43% (trial `top-28s`), and a global-route reserve over the pile's box
  underflowed the router's capacity (GRT-0114, trial `top-28r`). Then the
  ECO stage, finish, views (with the timing model check) and the rest of
  `make signoff`: both sign-off runs, flat timing and the project's own
  checks. On the current machine the tile takes under an hour from the RTL
  to its views and the top an hour from synthesis to its saved global route
  (records `tile-16`, `top-27`); the top's detailed route's first four
  passes take about 85 minutes.
- The register tree still has a net-repair buffer whose leaves take about
  100 ps (`wire6151`), and its upper levels run back and forth across the
  west pin channel; the tree builder's own delay model misses such wires.
- The top's remaining setup paths on the extracted wires sit on weak fanout
  buffer chains with high slew, which the estimate misses even when scaled
  (tenth percentile 38 ps optimistic on `top-17`, record `top-19`).
- The outline: 8.12:1 (841.536 um) fails the floorplan check's 8.0:1
  (review row B19, pending). The logic column is sized for the top's cells
  at 60%; at 8.0:1 the center would need 69%, where the placed top already
  fills 80% of its free area.
- The tile's final utilization (66.2%) stands above the floorplan check's
  window of 55 to 62% (pending).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS with 5% OCV, tile | 941 ps, WNS >= 0 | +12.4 ps (sign-off), +9.4 ps routed and extracted after the ECO stage | tile-12 (628b1b5, ECO stage at bf9c90c) |
| hold at FF, tile | >= 0 | +9.0 ps (sign-off) | tile-12 |
| tile detailed routing and DRC | no violations | none (router, sign-off routing and the kit's deck) | tile-12 |
| slew at SS, tile | 320 ps (Liberty) | none over, with the ECO stage's 5% slew margin (without it, 10 pins up to 0.85 ps over) | tile-12 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed and recorded, among them drc, lvs, routing, ir, equiv, rtl, gatesim, mutants, crossings, slack, clocks and electrical, on the tile built by `make signoff` in a clean clone with the accumulator check under `ifndef SYNTHESIS` (tile-10 and tile-11 passed on the RTL before it); repeated figure for figure on three new machines (27 passed each) | tile-12 (628b1b5, ECO stage at bf9c90c); tile-14 (19957dc); tile-15 (9fdfff4); tile-16 (66b58cb) |
| top sign-off | SIGNOFF PASS | not passed. top-28 (current RTL): electrical (9 slew pins), lvs (104 shorts) fail and slack is open, from its unfinished route; size, placement, structure, design, crossings, grid, equiv, coverage, bench, parasitics, corners, macros, power, exceptions, constrained, clocks, sdc and gatesim pass; the rest of its run is in its record. top-18 (RTL before the mends): `SIGNOFF FAIL attn_top`, 19 passed; slack, routing and record open (`signoff/pending`) | top-28 (c55853b); top-18 (229ac52 route, 8f12712 ECO and finish, sign-off at 41a03c1) |
| flat timing across both levels | no violation | fails: top-28 (current RTL), func at SS: setup -30.0 ps, hold -37.4 ps, every net annotated, every tile boundary meets setup and hold (9.0 ps of hold at the least), other runs not recorded; top-18 with tile-10: setup -43.6 ps (func, SS), hold -16.2 ps (SS) and -12.5 ps (FF) | `scripts/flat_timing.tcl`, top-28; top-18 with tile-10 |
| setup at SS with 5% OCV, top | 941 ps, WNS >= 0 | top-28: -30.0 ps (sign-off, 40 endpoints) after the ECO stage, -24.6 ps routed and extracted before it, -33.7 ps at the global route's repair; top-18 (before the mends): -45.6 ps (sign-off) | top-28 (c55853b); top-18 (229ac52, 8f12712) |
| hold at FF, top | >= 0 | top-28: -42.3 ps (sign-off, 62 endpoints; -31.1 ps at SS) after the ECO stage, -15.5 ps routed before it; top-18: -12.5 ps (sign-off) | top-28; top-18 |
| top routing | no overflow, no violations | global routes without overflow (top-10c on); top-28's detailed route kept 1,063 violations after ten capped passes, and its ECO stage's route 9,662 after four; top-18 (before the mends) converged to none in 14 passes, and its ECO stage's route left 1 | top-28; top-18 |
| chunk of 64 keys for four queries | 256 cycles | 256 cycles | bench `workload` |
| group boundary between multi-chunk groups | | 264 cycles (eight query beats) | bench `workload` |
| key read to probability at the far tile | 40 cycles | 38 cycles (39 with two rows in flight), measured by a probe of the center's ports | design review B1 |
| cells, tile | 24,000 planned (48,000 locked) | 22,892 synthesised, 24,995 routed | tile-12 |
| cells, top | 20,000 planned (40,000 locked, 60,000 after synthesis allowed) | 60,008 synthesised, 56,605 without buffers and ties against the size check's 60,000 (top-23, signoff size); 59,726 in top-17 and top-20, 69,637 after top-20's global route repair step; 70,189 after the ECO stage and final (top-18) | top-23; top-20; top-18 |
| tile utilization | 58 % | 57.8 % at the floorplan, 66.2 % routed | tile-12 |
| channels between tiles | <= 10 um | 4.5 um | top-08 |
| SLVT share | <= 25 % each level | 6.7 % tile (tile-12), 10.1 % top routed and finished (top-18), 8.6 % top at the global route (top-20) | tile-12, top-18, top-20 |
| outline | about 7:1 | 8.12:1 (841.536 x 103.68 um) on the 59.832 um tile with 38.9 um pin channels and the larger ring node (floorplan of top-23); 8.11:1 (840.672 um) in top-20; 8.17:1 (847.6 um) on the tiles of tile-09 to tile-11 (top-17 to top-19c); fails the floorplan check's 8.0:1 (review row B19, pending) | top-23; top-20; top-17 |
| center third routing, M4 to M7 | < 85 % of tracks | 60.6 % at most (M6), global route kept in the final top | top-18 |
| static IR drop, tile | 1.0 % | 0.14 % (VDD) and 0.13 % (VSS), sign-off's ir check at the 486 feed points a net where the grid of the 840.672 um top lands (the same points on the 841.536 um top) | tile-12, tile-14 |
| static IR drop, top | 2.0 % | 1.63 % on VDD and 1.86 % on VSS, sign-off's ir check on the routed layout with the mended grid (top-17r had failed at 2.87 % on VSS). Estimates: the SRAMs' power is only what their views state | top-18 |
| line and branch coverage | 90 % | 99.9 % and 99.8 % (top), 99.3 % and 95.8 % (tile) | signoff coverage, aad2cb9 |
| mutants caught, all / control | 85 % / 70 % | 29 of 30 and 20 of 20 at the top (default draw), passing at the tile | signoff mutants, 8b11e09; tile-10 |
| scan shift through every chain | every chain | the 8 chains of the final tile (424 flops at most, through their `scan_en` gates) and the 9 chains of the final top with its tiles' netlists (4,751 flops at most) shift correctly | `scripts/scan_shift.py`, tile-10, top-18 |
| four-state reset simulation | no unknown control output | passes on the RTL and with the final tile netlist; tile-08's netlist failed with `scan_out` unknown | `scripts/reset_sim.py`, tile-10 |

Figures of the top rest on the SRAMs' typical-only abstract timing model and
are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, array and center descriptions, arithmetic, floorplan, flow, verification, design review |
| `rtl/` | SystemVerilog of both levels, with SRAM, clock gate and synchroniser wrappers; `rtl/models/` has the SRAM simulation models |
| `model/` | bit-exact reference model and the generator of the tanh and exp2 tables |
| `tb/` | self-checking top-level testbench, the bench of the tile accumulator's check, and the unit benches of the configuration handshake |
| `tests/` | model tests and the generated test cases (`tests/cases/`) |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | synthesis settings and the Tcl stages from floorplan on |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks: floorplan and scan targets, center-third routing, flat timing, scan shift through every chain, four-state reset simulation, the timing models against the routed layout, arming of the tile accumulator's check, and the configuration handshake's unit benches (engine, crossing around a core reset, four-state power-up) |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy
and pytest, and the `signoff` command, which is the project's sign-off.

## Test command

```
make check
```

It runs the sign-off of the sources, testbench and mutants at both levels,
checks the arming of the tile accumulator's check, runs the three unit
benches of the configuration handshake, places the tile, runs the early sign-off of both levels and the floorplan
check, and runs the model's tests. `.ci/run` installs the Python packages
and calls it. `make signoff` rebuilds every level and runs the whole sign-off.
