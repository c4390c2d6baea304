tile-09: scan_out gated by scan_en, the tile rebuilt from synthesis
===================================================================

The tile of commit 1e40ca8 was built from an empty ``build/attn_tile`` with
``make THREADS=4 tile-final tile-views``, from synthesis to the views, in
63 minutes. Its flow differs from ``tile-08``'s only in the scan
stitching, but its netlist comes from a new synthesis (see below).

Unknown scan outputs after reset
--------------------------------

The four-state reset simulation of the top with ``tile-08``'s final netlist
failed:

::

   reset_sim: 6.594 ns, clk edge 7, ring edge 0: u_tile_w0 ctl_out, scan_out is 00000xxx111xx
   reset_sim: RESET SIM FAIL: 5778 unknown samples, 4 of 4 ring responses
   RESET SIM FAIL (68 s)

Every reported sample showed the tile's ``ctl_out`` known and two to five
of its eight ``scan_out`` bits X. The stitcher joined each port
directly to the ``QN`` of its chain's last flop, and in ``tile-08`` these
were pass registers without reset (``val_lanes[251]``, ``key_lanes[81]``,
``part_lanes[40]`` and accumulator words), so in the functional mode
``scan_out`` showed a register that stays X until data passes.

The fix
-------

Where a chain ends on a flop of its own level, ``scan_stitch.tcl`` now puts
an ``AND2x2_ASAP7_75t_L`` between that flop's ``QN`` and ``scan_out``, with
``scan_en`` on its other input (commit b4da69e). The gate starts at the
flop's place and is legalised with the other cells. Every tile chain gets
one. At the top only the ring chain does, whose last flop in ``top-09`` was
``u_ring_node.config_cap_log2e[2]``, a register without reset. The top's
core chains leave through ``u_tile_e3``'s gated ``scan_out``.
``scan_shift.py`` and ``check_floorplan.py`` follow a chain through the gate,
and the floorplan check requires it on each chain that ends on a flop of its
own level (commit 1e40ca8).

Before the rebuild, the stitcher was run in a scratch session on
``tile-08``'s grid database. The reset simulation and the scan shift both
passed on that netlist. The scan shift failed on a copy with one gate's
``scan_en`` input moved to ``test_mode`` (chain 3 broken after its last
flop), and the floorplan check failed each chain of ``tile-08``'s final
database for its missing gate.

Results
-------

::

   reset_sim: 966 clk cycles checked, 2 credit pulses, 4 ring responses
   RESET SIM PASS (67 s)
   scan_shift: chain 0 of 423 flops: 488 bits compared, 0 wrong
   SCAN SHIFT PASS attn_tile: 8 chains (34 s)

The floorplan check passes every chain item and fails only the final
utilization (65.3% against the window of 55 to 62%), as it did for
``tile-08``. The flow's figures for the scan outputs on the final layout
(functional period, ``scan_en`` free and not timed) are a setup slack of
+179.6 ps at SS and a hold slack of +24.6 ps at FF. The gate adds about
30 ps at SS.

Equivalence holds ``scan_en`` at 0 and does not compare the scan outputs,
as the configuration's ``[[inserted]]`` table says. Structure lists only the
128 constant outputs of lane 3. In the functional mode the scan outputs are
now constant under case analysis, which matches the eight endpoints fewer
that sign-off timed (14,814 against 14,822). The tile's timing model gains a combinational arc from ``scan_en``
to each ``scan_out`` beside the arc from ``clk``. The top holds ``scan_en``
by case analysis in sign-off and leaves it untimed in the flow, so that arc
is never timed there.

Synthesis gave another netlist
------------------------------

Synthesis gave 23,377 cells, against 22,892 for the netlist of ``tile-07``
that ``tile-08`` kept. The script and settings are the same. The RTL of
bf994a7 adds a flag that only an assertion reads, which synthesis removes,
but the RTLIL after it differs in its generated names, and the mapping
differed. Synthesised again by the same script with the accumulator as it
stood before bf994a7, the tile gave ``tile-08``'s netlist unchanged (same
checksum, 22,892 cells), so that change alone moved the mapping, although
its commit message says the netlist is unchanged. The cell area at the floorplan rose from 3,226.3 to 3,264.2 um2,
so the outline took two more width steps: 60.696 x 96.12 um against
59.832 x 96.12 um, and a 28th strap of each supply net (VDD at 60.132 um,
VSS at 59.94 um).

The first whole run, ``signoff run signoff/attn_tile.toml -j 4``, failed
only its record check, since the synthesised cells moved by more than 2%:

::

   FAIL  record       17 of 18 items passed, 0 s
           fail synth_cells: 23377, recorded as 22892 (within 458)
   SIGNOFF FAIL attn_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The whole run was repeated with ``--record``, which renewed the tile's rows
in ``runs/signoff.csv``, and every other check passed again with the same
figures:

::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

====================================  ================  ================
figure                                tile-08           tile-09
====================================  ================  ================
cells, synthesised                    22,892            23,377
cells, final                          24,890            25,279
cell area                             3,636.1 um2       3,669.1 um2
outline                               59.832 x 96.12    60.696 x 96.12
utilization, floorplan / final        57.8% / 65.7%     57.6% / 65.3%
SLVT share                            6.9%              6.9%
setup, SS (sign-off)                  +10.8 ps          +12.0 ps
setup, FF (sign-off)                  +187.5 ps         +182.3 ps
hold, SS (sign-off)                   +14.0 ps          +14.2 ps
hold, FF (sign-off)                   +8.0 ps           +8.4 ps
router violations, deck violations    0, 0              0, 0
static IR drop                        0.19%             0.17%
power                                 10.58 mW          10.58 mW
====================================  ================  ================

The setup and hold figures are sign-off's own, in the functional mode. The
flow's figures after the ECO stage were +11.4 ps (SS) and +8.6 ps (FF), and
its ECO put in 57 hold buffers after the tree's 1,443. The kit's deck ran on
36 of the die's 70 windows, sign-off's default sample (36 of 60 for
``tile-08``).

Not run
-------

The top was not rebuilt. It still holds ``tile-08``'s abstract, and its
ring chain has no gate yet, so the floorplan check now also fails that chain
on the current top. The top's reset simulation links a tile netlist under
the top's RTL, which ties the top's own ``scan_out`` low, so no simulation
covers the top's netlist. With this tile the top's outline grows by the two
width steps of each tile. The ``[power]`` feed points of the tile name 27
straps of each net, so the 28th straps got no feed point in the ir check,
which leaves that check on the pessimistic side. Flat timing and the top's
scan shift with this tile's netlist were not run. The reset simulation of
the RTL alone passed again.
