tile-12: the tile with the simulation-only check, by make signoff
===================================================================

The machine's build folders were lost between working sessions, so both
levels are built again from the committed files. ``make signoff`` was
started at 23:06 in a fresh clone of commit 628b1b5, with its own
``build/`` folder, at the Makefile's four threads (eight router threads).

What changed in the RTL
-----------------------

Sign-off's gate-level run of ``top-18``'s final netlist failed from its
first random start: the tile accumulator's swap and shift check fired at
4 ns in ``u_tile_w3``. The far tile's ``rst_n`` passes six registers that
start random (two synchroniser and four spine stages), and the check armed
at its first low cycle, while the top's controls were still unreset.
Commit 628b1b5 arms it once ``rst_n`` has been low for eight edges running
(the core reset lasts at least 16 cycles) and puts the check and its
registers under ```ifndef SYNTHESIS``. ``scripts/arming_check.sh`` shows the
old check firing after a 7-cycle reset and the new one quiet after 7 and
firing after 8 (design review row B4).

Synthesis no longer sees the check's flag, which it had kept until its
cleanup. The tile's netlist changed with it:

==========================================  ==========
synthesis of the tile                       cells
==========================================  ==========
RTL of 51eade5 (check armed at first low)   23,377
new check, visible to synthesis             22,771
new check under ```ifndef SYNTHESIS``       22,892
==========================================  ==========

The tile is two width steps narrower than ``tile-09`` to ``tile-11``: 3,226.3
um2 of cells give 59.832 x 96.12 um, the outline of ``tile-08``. The top
shrinks with it to 840.672 um (8.11:1).

Stages
------

=====================  ==========  ==========  ==========
figure                 tile-11     tile-12     tile-12m
=====================  ==========  ==========  ==========
cells at cts           25,064      24,632
setup at cts (ps)      +8.7        +7.2
setup, global route    +5.9        +2.0
route passes           8           10
route violations       0           0
setup extracted (ps)   -16.4       -20.1
hold extracted FF      +6.2        +7.0
ECO route violations   0           0           0
setup final (ps)       +0.3        +12.9       +9.4
hold final, FF (ps)    +8.7        +9.0        +9.8
cells final            25,371      24,933      24,995
utilization final      65.3%       65.9%       66.2%
=====================  ==========  ==========  ==========

The detailed route went 9,463, 2,123, 1,802, 95, 24, 8, 8, 5, 0 (38
minutes, beside a CI run).

Sign-off of the first ECO stage
-------------------------------

``signoff run signoff/attn_tile.toml`` on the first result failed two
checks, electrical and record:

::

   FAIL  electrical   17 of 19 items passed, 314 s
           fail slew/func/SS: 10 pins over; worst _36809_/B 0.3208 ns (at most 0.32), _36826_/A 0.3207 ns (at most 0.32)
   FAIL  record       17 of 18 items passed, 0 s
           fail synth_cells: 22892, recorded as 23377 (within 468)

The ten pins are loads of one net, driven by ``_36711_``, an OR5x1 already
in SLVT with 23 loads, which the ECO stage had repaired to the limit on the
extracted wires before routing its neighbours again; finish swaps only
drivers that have an SLVT twin left. The ECO stage's ``repair_design`` now
keeps 5% below the limit (commit bf9c90c; first set in the levels'
settings in 7b08ad5, which the tree stage reads, and moved into the stage's
script so that only the ECO stage runs again).

ECO stage with the slew margin (tile-12m)
-----------------------------------------

The same clone, pulled to bf9c90c, ran the ECO stage again from the same
``7_route.odb``: ``repair_design`` found 142 nets, inserted 235 buffers and
resized 37 cells; 529 nets changed and the wires of 256 were ripped up. The
route went 4,880, 332, 245, 2, 0. Finish swapped one driver to SLVT and
left no slew violation on the stage's parasitics.

Sign-off (``signoff run signoff/attn_tile.toml -j 4``, 14 minutes) passes
every check but record, which holds the figures of ``tile-10``:

::

   PASS  electrical   19 of 19 items passed, 248 s
   PASS  slack        30 of 30 items passed, 248 s
   PASS  gatesim      2 of 2 items passed, 332 s
   PASS  rtl          5 of 5 items passed, 578 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  drc          3 of 3 items passed, 809 s
   PASS  mutants      2 of 2 items passed, 827 s
   FAIL  record       17 of 18 items passed, 0 s
           fail synth_cells: 22892, recorded as 23377 (within 468)
   SIGNOFF FAIL attn_tile (not signed off): 26 passed; failed: record

The whole run again with ``--record`` (15 minutes) wrote the tile's figures
to ``runs/signoff.csv``:

::

   figures: ... synth_cells=22892 die_area_um2=5751.1 cell_area_um2=3665.1 ... setup_slack_ns=0.012447 hold_slack_ns=0.009021 ...
   SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile's stage logs of the tree and the first ECO stage were overwritten
when the make was started again; their figures above were read from them
before that. The clone's ``make signoff`` then went on to the top (record
``top-20``).
