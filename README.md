# Millrace-ATTN

Millrace-ATTN is the soft-capped decode attention engine of an edge LLM
inference accelerator. It computes attention for one grouped-query group of
four query heads with head dimension 64, with a tanh soft cap on every score,
INT8 queries, keys and values, and BF16 outputs. It is built on ASAP7 at
1.0625 GHz (941 ps) as eight copies of one logic-only tile (`attn_tile`)
around a top level (`attn_top`) that holds twelve SRAMs.

![Routed top level](runs/attn_top_routed.png)

The picture shows the routed and filled top of run `top-09` (commit
51353f5): four tiles on each side, the two SRAM groups with their 32 um pin
channels and the center's logic column, with the M8 and M9 supply mesh.
Sign-off ran on it in full in both modes: `SIGNOFF FAIL attn_top`, 16 checks
passed and 12 open (run `top-09`, commit 6cf4415).

**The design is not signed off.** The tile is: its routed layout passes
every check of a whole sign-off run (`SIGNOFF PASS attn_tile`, run
`tile-09`, which gates each chain's `scan_out` with `scan_en`). The top's
runs up to `top-15` read the earlier tile of `tile-08`. The top of the
current RTL was last routed and signed off in run `top-09`, whose detailed
route kept 36,215 violations, 24,600 of them in the west memory group's pin
channel; its sign-off checks stand in `signoff/pending`.

Run `top-10` (commits 2d70c8b and 86b6f51) keeps 6 um beside each memory's
pin edge free of cells (review row B9), gives each constant load its own tie
cell, narrows the clock tree's sink clusters and rebuilds the top's supply
grid. Sign-off's ir check, run alone on a copy of `top-09`'s layout with
the new grid rebuilt on it, passes at 1.91% of static drop against 8.94%.
With 3 um kept free (`top-10c`, the flow's default) the global route
converged. In `top-10d` the top's global route runs in the router's
resistance-aware mode, which brought the output registers' gated clock leaf
from 155 ps late to within 22.2 ps of the tree's estimate, and a repair step
after the global route took the saved route from -209.6 to -73.1 ps. Its
detailed route still kept 83,086 violations after the first pass and was
stopped: the west pin channel held 1,993 um2 of cells at up to 97% density,
among them 5,374 hold buffers. In `top-11` hold repair uses the kit's delay
cells, which cut the hold cells' area from 886 to 601 um2 on the same
placement, and the detailed route fell to 21,951 violations after three
passes before it was stopped. `top-13` widens the pin channels from 32 to
38.9 um (die 839.8 um, 8.10:1): the west channel's densest bin fell from 97%
to 87% after the tree, and setup after the global route's repair reads
-6.8 ps. Its detailed route kept 41,470, 15,743 and 13,930 violations after
the first three passes, against 50,458, 22,975 and 21,951 for `top-11`, and
is still running (record `top-13`). The current flow (`top-15`) meets setup
after the global route's repair step.

Open work, in order:

- Route `top-13` in detail. Its 38.9 um pin channels make the die 8.10:1,
  which fails the floorplan check's 8.0:1 (review row B19, pending). Keeping
  the input block (`u_input`, its skid buffer 455 um2 of the west channel's
  1,971) out of the channels would give the width back: a partial blockage
  over the channels stalled the legaliser (`top-12`), and a fence for the
  block stopped the global placer (`top-14`).
- The current flow (`top-15`, memory group width corrected, B21) meets
  setup after the global route's repair step (+10.0 ps) with hold at FF
  -4.4 ps; it is not routed in detail yet. Hold repair inside that step
  (B22) with the top's setup moves (B23) met hold and missed setup by
  6.5 ps in a trial.
- The top's clock tree: in `top-10c` a branch buffer of the input's query
  clock stood in the logic column, up to 78 um east of its loads in the pin
  channel, and two registers of one group came 150 ps apart at FF; hold
  repair then makes up such skew on scan inputs. In `top-13` that buffer
  stands beside its loads; the tree's spread is not measured again yet.
- Run the top's ECO stage (useful skew for `u_output.drain_ready`, hold) and
  the whole top sign-off on a routed layout: the rebuilt grid (B11, B14,
  B15), the split tie nets, the narrower clock clusters and the tiles' scan
  inputs held as inserted for equiv are in the flow but have no whole
  sign-off result yet.
- The rtl check: the top's synthesis takes some register arrays as memories,
  widens them and names the mapped flops by the wide words, so six netlist
  flops carry another RTL register's name; mapping the arrays to flops ahead
  of synthesis is the fix, for the top's next synthesis (pending row).
- Rebuild the top on `tile-09`. Its tile is 60.696 um wide against
  59.832 um, from a synthesis with 485 more cells, and has a 28th supply
  strap of each net that the tile's feed points do not name yet. The top's
  ring chain then gets its own `scan_en` gate (`signoff/pending`,
  check_floorplan).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS with 5% OCV, tile | 941 ps, WNS >= 0 | +12.0 ps (sign-off), +11.4 ps routed and extracted after the ECO stage | tile-09 (1e40ca8) |
| hold at FF, tile | >= 0 | +8.4 ps (sign-off) | tile-09 |
| tile detailed routing and DRC | no violations | none (router, sign-off routing and the kit's deck) | tile-09 |
| slew at SS, tile | 320 ps (Liberty) | none over (8 drivers swapped to SLVT at finish) | tile-09 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed, among them drc, lvs, routing, ir, equiv, rtl, gatesim, crossings, slack and electrical | tile-09, 1e40ca8 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 16 checks pass (among them structure, crossings, placement, grid, power, parasitics, corners, sdc, constrained, exceptions, bench, coverage, mutants); equiv, rtl, routing, ir, drc, lvs, slack, clocks, electrical and record open, with their figures in `signoff/pending`; gatesim and levels, open in that run, passed on their own after the tile's assertion fix and its new whole run | top-09, 6cf4415; bf994a7 |
| flat timing across both levels | no violation | fails in both modes: setup -95.3 ps (func, SS), hold -19.5 ps (FF, both modes), and a tie cell's net in six tiles without parasitics | `scripts/flat_timing.tcl`, top-09 |
| setup at SS with 5% OCV, top | 941 ps, WNS >= 0 | +10.0 ps (TNS 0) after the global route and its repair step in the current flow (top-15); -6.8 ps in top-13. The last routed and extracted top read -95.6 ps without the ECO stage (TNS -456.2 ps, top-09) | top-15 (7efc185); top-13 (9a2775f); top-09 (51353f5) |
| hold at FF, top | >= 0 | -4.4 ps after the global route's repair step, left for the ECO stage (top-15); +5.7 ps after the clock tree with 5,502 hold cells, mostly delay cells, and -14.7 ps after the global route in top-13. The last routed top read -17.7 ps without the ECO stage (top-09) | top-15; top-13; top-09 |
| top routing | no overflow, no violations | global routes without overflow (top-10c on); detailed routes stopped: 36,215 violations after two passes (top-09, 24,600 in the west pin channel), 83,086 after one (top-10d), 50,458, 22,975 and 21,951 after three (top-11, delay cells for hold); 41,470, 15,743 and 13,930 after the first three passes of top-13 (38.9 um pin channels), which is still running | top-09; top-10d, 0dda236; top-11, 2e1f4a2; top-13, 9a2775f |
| chunk of 64 keys for four queries | 256 cycles | 256 cycles | bench `workload` |
| group boundary between multi-chunk groups | | 264 cycles (eight query beats) | bench `workload` |
| key read to probability at the far tile | 40 cycles | 38 cycles (39 with two rows in flight), measured by a probe of the center's ports | design review B1 |
| cells, tile | 24,000 planned (48,000 locked) | 23,377 synthesised, 25,279 routed | tile-09 |
| cells, top | 20,000 planned (40,000 locked, 60,000 after synthesis allowed) | 59,568 synthesised, 61,280 placed, 72,675 after the tree, 76,181 routed | top-09 |
| tile utilization | 58 % | 57.6 % at the floorplan, 65.3 % routed | tile-09 |
| channels between tiles | <= 10 um | 4.5 um | top-08 |
| SLVT share | <= 25 % each level | 6.9 % tile, 8.9 % top routed | tile-09, top-09 |
| outline | about 7:1 | 8.10:1 (839.8 x 103.7 um) with 38.9 um pin channels; 8.11:1 (840.7 um) in the current flow, whose memory groups are 0.432 um wider (review row B21); fails the floorplan check's 8.0:1 (pending) | top-13; floorplan of 39362cd (build/fp14) |
| center third routing, M4 to M7 | < 85 % of tracks | 41.7 % at most (M6), global route kept in the final top | top-09 |
| static IR drop, tile | 1.0 % | 0.17 %, sign-off's ir check at the tile's feed points | tile-09 |
| static IR drop, top | 2.0 % | 8.94 % on VDD and 7.55 % on VSS at `u_scale_ping` in the logic column (sign-off); 1.91 % and 1.80 % with the rebuilt grid on a copy of the same layout (sign-off's ir check run alone; no whole run on a layout built with this grid yet). Both are estimates: the SRAMs' power is only what their views state | top-09, signoff ir; 86b6f51, record top-10 |
| line and branch coverage | 90 % | 99.9 % and 99.8 % (top), 99.3 % and 95.8 % (tile) | signoff coverage, aad2cb9 |
| mutants caught, all / control | 85 % / 70 % | 29 of 30 and 20 of 20 at the top (default draw), passing at the tile | signoff mutants, 8b11e09; tile-09 |
| scan shift through every chain | every chain | the 8 chains of the final tile (424 flops at most, through their `scan_en` gates) and the 9 chains of the final top with its tiles' netlists (4,751 flops at most) shift correctly | `scripts/scan_shift.py`, tile-09, top-09 |
| four-state reset simulation | no unknown control output | passes on the RTL and with the final tile netlist; tile-08's netlist failed with `scan_out` unknown | `scripts/reset_sim.py`, tile-09 |

Figures of the top rest on the SRAMs' typical-only abstract timing model and
are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, array and center descriptions, arithmetic, floorplan, flow, verification, design review |
| `rtl/` | SystemVerilog of both levels, with SRAM, clock gate and synchroniser wrappers; `rtl/models/` has the SRAM simulation models |
| `model/` | bit-exact reference model and the generator of the tanh and exp2 tables |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests and the generated test cases (`tests/cases/`) |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | synthesis settings and the Tcl stages from floorplan on |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks: floorplan and scan targets, center-third routing, flat timing, scan shift through every chain, four-state reset simulation |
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
places the tile, runs the early sign-off of both levels and the floorplan
check, and runs the model's tests. `.ci/run` installs the Python packages
and calls it. `make signoff` rebuilds every level and runs the whole sign-off.
