top-23: the top of the configuration mends by make signoff, from a clean clone
==============================================================================

``top-23`` is the top that ``make signoff`` builds in a clean clone on a new
machine, on the tile of record ``tile-14``, at the Makefile's four threads.
The clone was pulled to 349397d before the top started: the ring node and
the configuration receiver of 200d8a9 and f8fbeb5, the top's constraints
without a driving cell in the views mode (051aa9f), and the floorplan's
density-limited strips, off by default (95fed74). ``top-22``, the same make
at 3281fb5 in the previous build folder, was lost with that machine during
its detailed route and has no record.

Synthesis and floorplan
-----------------------

The top synthesises to 60,028 cells in the flow's count (60,008 in the
sign-off size check, 56,605 without buffers and ties against its 60,000),
302 more than ``top-20``: the ring node's engine now takes two steps a cycle
and keeps a finished triple. The logic column grows one step:

::

   outline: 8714.7 um2 of top cells, logic column 113.184 um, die 841.536 x 103.680 um (8.12:1)

The grid stage wrote the same feed points as before; only the header line
of the ``[power]`` section names the new die.

Stages to the global route
--------------------------

=============================  ========  ==========  =========  =========  =======  ==========
point                          WNS ps    TNS ps      hold SS    hold FF    cells    area um2
=============================  ========  ==========  =========  =========  =======  ==========
tree, before repair            -574.3    -177,467.2  -209.1     -132.6     64,244   10,353.1
after the tree                 -51.3     -2,978.9    +10.3      -9.8       70,375   11,009.7
global route, before repair    -84.2     -10,372.3   -11.5      -13.1      70,375   11,009.7
``top-20``, after the tree     -7.2      -15.2       +13.2      +4.2       69,103   10,840.9
``top-20``, route before rep.  -23.1     -1,445.4    -26.2      -20.8      69,103   10,840.9
=============================  ========  ==========  =========  =========  =======  ==========

The worst paths before the tree's repair are clock gating checks of the
input skid buffer's gates, from the sequencer's ``next_buffer`` (launch
clock 501.8 ps, gate clock 241.0 ps). After the tree they lie in the
probability unit (``u_tanh.abs_x`` to ``c1_2``, ``cap_log2e`` into the
exponent argument's product) and in the divider, whose RTL did not change.
The cause of the gap to ``top-20`` is not separated. The tree found 6,546
endpoints short of hold and inserted 145 hold buffers.

The global route ended without overflow after 20 extra iterations
(1,047,279 um of wire; usage 40.9% on M4, 36.6% on M3, 29.4% on M6).
Placement took 38 minutes, the tree 36, the global route 37 before its
repair began. The tree found 6,546 endpoints short of hold and inserted 145
hold buffers.

Global route's repair
---------------------

The stop ended the global step in its hold repair. The next working session
found the build folder intact and ran ``make signoff`` again from the saved
tree; the global route repeated its figures exactly (-84.2 ps, TNS
-10,372.3 ps before repair). Its repairs then ran:

=================================  ========  ==========  =========  =========  =======  ==========
point                              WNS ps    TNS ps      hold SS    hold FF    cells    area um2
=================================  ========  ==========  =========  =========  =======  ==========
first setup repair (2,028 iter.)   -61.9     n/a         n/a        n/a        n/a      n/a
hold repair (61 buffers)           n/a       n/a         n/a        +10.0      n/a      n/a
second setup repair                -57.6     n/a         n/a        n/a        n/a      n/a
saved route (``6_groute_raw``)     -61.8     -4,358.4    +2.7       -2.7       71,184   11,118.6
=================================  ========  ==========  =========  =========  =======  ==========

The step took 2 h 22 min, most of it in repair on global-route parasitics
(the hold pass alone about 40 minutes, by the log's progress). The
separate repair step that follows it stopped in its first setup pass with
GRT-0228, an edge usage of 65,535 (an underflow in the incremental route),
and ``make`` stopped with it.

What fails is one group of paths. Of the endpoints below zero on the tree's
database, 119 of 120 groups by start and end register lay on the paths from
the probability unit's tag registers (``u_array.u_prob.out_tag``) into the
denominator sums (``u_array.u_denominators.sums``), 27 cells deep, almost all
in SLVT. The tree clocks the tags at 497 ps and the sums' gated branch at
409 ps (SS, placement estimate), so the paths lose about 90 ps to skew.
Eight clock gates clock the sums, 47 registers each and nothing else, and no
path from the sums to another register had less than 200 ps of setup slack;
the least hold slack into the sums from other registers was +11.3 ps at FF.

The repair step now delays each clock gate that clocks only the sums by
three BUFx4 (``useful_skew_gates`` in the top's back-end settings,
``delay_clock_gates`` in ``flow/scripts/useful_skew.tcl``), then repairs
setup and hold inside one incremental route on the placement estimate
(commit 3fe6269). Trials on the saved route, placement estimate: one buffer
gave -20.0 ps on the sums, two -4.6 ps with the scan paths into the sums at
-20.7 ps of hold at FF. Two earlier forms of the step failed: repair on the
global-route estimate after the buffers stopped with EST-0104 (inconsistent
parasitics state), and a second incremental route for the legalisation
crashed (signal 11 in the router's dirty-net update). The step of 3fe6269
ran in a scratch folder from the saved route, with the committed script
byte for byte, and its database, guides, reports and log were copied into
the build folder before ``make`` went on:

=================================  ========  ==========  =========  =========  =======  ==========
point                              WNS ps    TNS ps      hold SS    hold FF    cells    area um2
=================================  ========  ==========  =========  =========  =======  ==========
gates delayed (placement est.)     -14.3     -96.8       -49.8      -35.6      71,208   11,121.0
after setup and hold repair        -11.6     n/a         n/a        +10.0      n/a      n/a
global route (``6_groute``)        -23.3     -202.4      +2.7       -2.7       71,421   11,143.3
=================================  ========  ==========  =========  =========  =======  ==========

The step took 6 minutes: repair on the placement estimate is far quicker
than on global-route parasitics, which reroute each changed net. Hold repair
inserted 142 buffers. The worst path on the closing estimate runs between
two sums registers of different gates (launch 544.7 ps, capture 483.0 ps)
through a hold buffer (HB4xp67, 136.8 ps) that the repair put on the
capture register's D pin. The FF hold figure is an ``in_data`` input
register, which the ECO stage's port buffers cover.

Detailed route
--------------

``make signoff`` went on from the copied database at 06:28 with the
detailed route at twelve router threads, beside a CI run at low priority
for its first hour and the sign-off trials above (one or two cores):

=========  ==========  ==========  ==========  ===============
pass       top-18      top-20      top-23      top-23 minutes
=========  ==========  ==========  ==========  ===============
0          35,557      41,191      51,679      55
1          9,942       10,707      15,215      about 75
2          n/a         8,958       13,767      52
3          1,812       2,051       5,173       41
=========  ==========  ==========  ==========  ===============

Pass 4 read 4,883 violations at 40% at 10:26, up to 35.1 GB at peak. The
route starts with more violations than ``top-20``'s, on a database of
71,421 cells against 69,637, and each pass takes several times
the minutes that ``top-18``'s passes took on the earlier machine (14 passes
in 2 h 5 min). The record ends here: the working session ends before the
route, and the stop ends the make with it, so the route's database is not
written. The extraction, ECO stage, finish, views, timing model check, both
sign-off runs, flat timing and the project's own checks have not run on
``top-23``.

Why the tree came out uneven
----------------------------

The register tree's leaf buffers deliver the clock from about 460 to 580 ps
(SS, placement estimate, the tree's database), every leaf behind the same
five delay buffers and the same number of levels. The late leaves hang on
branch buffers with long wires: ``clkbuf_5_20_0_clk_regs`` (BUFx12f) drives
51.4 fF to 11 leaf buffers, and its leaf ``clkbuf_leaf_210_clk_regs``,
under the spine at y = 5.4 um, then takes 144.3 ps, where an early leaf's
branch drives 19.9 fF and its leaf takes 41.8 ps. The tree builder balances
on its own delay model, which misses such loads; no stage resizes or splits
those branch buffers after the tree. Not yet changed in the flow.

Function checks on the tree's netlist
-------------------------------------

While the route ran, ``signoff run --only`` judged the tree's database
standing in as the final layout (and the synthesised netlist as a
database of its own), each with its own ``--out``:

- structure, equiv and crossings pass (equiv: 11,172 registers, 180
  outputs and 8,312 macro inputs proved equal to the synthesised netlist).
- gatesim passes all 24 test items on both netlists, from three random
  starts and all ones; the pending row for the top's gatesim is removed.
- rtl fails on both netlists alike: on the synthesised one 4,972 of 11,176
  registers and 89 macro inputs "differ", with 164 RTL registers and 70
  netlist registers without a partner (the tree's: 4,965 of 11,169, 172 and
  78). The synthesised netlist was compared with the RTL module by
  module by the project's own proofs outside the repository (yosys
  equiv_induct on ``attn_output``, ``attn_input_decode`` and
  ``attn_exchange``, all points proved; 6,000 random cycles on
  ``attn_tanh_unit`` without a difference); no functional difference was
  found, and the proof of the whole top did not finish. The synthesis
  script, run again with debug output (the same 11,172 flop names),
  accounts for every unpartnered bit: the low sum bits of six carry-save
  sums (in ``u_tanh``, ``u_exp2``, ``u_cap_multiply`` and
  ``u_exp_argument``) read only carry bits that are constant 0 and adder
  bits that are dropped; ``window_exchange`` only ever loads a one; 37 bits
  merge into registers of equal next state and reset (``scale_wr_en`` into
  ``key_hi_wr_en``, ``window_index`` into ``held_row``, ``core_rst_n`` into
  the reset spine's first stage, ``value_line_read`` and the valid pipes
  into one another, ``parity_pipe`` into ``tag_pipe``, two ``acc_wr_addr``
  bits into ``store_last_row``, and single bits of the score and tanh
  stages); ``key_rd_addr`` is a rename of ``slot_key``. Trials on scratch
  copies of the configuration: listing the removed and merged bits under
  ``[[retimed]]`` still failed; listing ``held_row`` as well, the survivor
  of one merge, passed on the synthesised netlist (11,294 of 11,296
  registers proved, 18 compare points on 64 random runs of 20,000 cycles
  without a difference); listing the rename did not help. Those entries are
  now in the top's sign-off configuration (commit 84d8fe6), and with them
  rtl passes every item on the tree's database as well (the same figures),
  so its pending row is removed. Renaming the
  flops after the RTL elaboration's names in synthesis (``opt_clean
  -purge`` before ``rename -wire``) made the pairing worse (299 and 107
  registers without a partner).

Trial top-23p: density-limited strips beside the pin channels
-------------------------------------------------------------

The same clone's files in a second folder, with
``PIN_CHANNEL_PARTIAL="8 50"``: an 8 um strip held to 50% beside each of the
four free strips, removed after the global placement. Cell density in
5 x 10 um bins of the west pin channel after placement (x from 290 um, y
from 0 um, per cent, from a scratch script outside the repository):

::

   x (um)        295 300 305 310 315 320 325
   top-23, y 20   59  82  66  66  93  96   9
   top-23p, y 20  39  45  67  68  57  74  20
   top-23, y 30   60  75  71  79  83  93  11
   top-23p, y 30  33  42  64  75  63  65  18
   top-23, y 0    15  31  36  34  41  43  18
   top-23p, y 0   41  48  59  57  52  58  37

The strips emptied the bins beside the inner memory column's pins, where
``top-20``'s detailed route left its last violations, and moved cells into
the spine under the memory group. The logic column's west edge (x 370 to
380 um, y 20 to 35 um) stayed at 89 to 100% in both. Timing was worse:

=============================  ========  ==========  =========  =========
point                          WNS ps    TNS ps      hold SS    hold FF
=============================  ========  ==========  =========  =========
top-23p, after the tree        -67.5     -24,249.6   +10.3      +6.9
top-23p, route before repair   -99.6     -43,250.7   -28.9      -23.0
=============================  ========  ==========  =========  =========

Its global route also ended without overflow, with 1.5% less wire
(1,031,166 um). The trial was stopped in its global route's repair, before
its guides were written, so the routing demand in the channel was not
compared. The option stays off, and ``top-23`` goes on with the default.
