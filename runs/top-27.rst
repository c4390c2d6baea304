top-27: repair's repeaters piled beside the memory columns
==========================================================

``top-27`` is ``make build/attn_top/6_groute.odb THREADS=8`` in the fresh
clone of 66b58cb that built ``tile-16``, from 00:03 to 01:00 (synthesis,
floorplan and grid 4 minutes, placement 22, tree 15, global step 13,
repair step 3). The flow is that of ``top-26``.

The top is ``top-26`` again up to its saved global route, figure for
figure but one cell:

=================================  ========  ==========  =========  =========  =======
point                              WNS ps    TNS ps      hold SS    hold FF    cells
=================================  ========  ==========  =========  =========  =======
after the tree                     -51.3     -2,842.5    +11.9      +4.1       70,188
route saved, no repair             -72.4     -9,827.9    -15.8      -14.2      70,188
gates delayed (placement est.)     -31.7     -210.2      -49.8      -35.6      70,212
global route (``6_groute``)        -33.7     -4,809.6    -16.4      -15.0      70,498
``top-26``, global route           -33.7     -4,809.5    -16.4      -15.0      70,497
=================================  ========  ==========  =========  =========  =======

Its detailed route started at 01:01 and was stopped at 01:07 for the trial
below: ``top-26`` had shown how it goes (1,472 violations after nine
passes, 2 h 30 min, record ``top-26``).

Repeater piles
--------------

On ``top-26``'s route, after its fifth pass, 1,038 of the 1,730 violations
lay in x 350 to 375 um, y 0 to 25 um, where the logic column meets the
spine beside the west value memories (x 330.9 to 364.2 um). On ``top-27``'s
global route the top holds 5,365 repeaters that repair named ``wire``,
``fanout`` or ``load_slew``; by the x of their centres in 4 um bins:

=====================================================  ==========  ==========
strip                                                  top-27      top-27p
=====================================================  ==========  ==========
x 364 to 388, east of the west value memories          1,072       782
x 464 to 476, west of the east value memories          417         385
x 516 to 524, east channel beside its west free strip  664         620
x 316 to 328, west channel beside its east free strip  568         562
a 4 um bin in the middle of the logic column           50 to 150   50 to 226
=====================================================  ==========  ==========

The strip east of the west value memories holds 701 ``BUFx16f`` of repair
and 65% cell density outside its two small memories. The repeaters there
sit on nets that cross the memories: registers such as
``u_array.query_beat[50]``, placed in the west pin channel at x 306 um,
drive loads at x 435 to 475 um through one ``BUFx16f`` at x 367 um and
another near the loads. Repair places a long net's repeaters along its
Steiner tree without regard to the macros under it, so the first one landed
on the memory (x 331 to 364 um) and the legaliser moved it to the nearest
free row, the column's edge; every net across the memories did the same.

Repair found those nets short of the slew limit on the wires' capacitance,
not on the estimate's resistance. In a scratch session on ``top-27``'s
placed database, with its 5,285 repair buffers removed, ``repair_design`` on
the flow's placement estimate inserted 3,811 buffers in 1,115 nets (1,102
slew violations); with M6's resistance (11.9 ohm/um, against the estimate's
32.3) for every signal wire, the layer that carries the nets across the
memories, it inserted 3,352 in 1,009 (1,014). A register of drive x1 at one
side of a memory column and its loads at the other needs a repeater, and the
only free rows on the way are the columns' edges.

Traced back through repeaters to the first other driver, the 1,072
repeaters of that strip serve nets driven from the west pin channel (548,
251 of them from the ``u_array.query_beat`` registers) and from the logic
column itself (495, mostly a register's inverted output through an ``INVx2``
or ``INVx4`` on its way west); 29 come from the west tiles or from the
spine under the memories.

Trial ``top-27p``
-----------------

``top-27p`` ran the repair step again from ``top-27``'s saved route with
``flow/scripts/repeater_piles.tcl`` (``REPEATER_PILE_DISTANCE=15``, in a
scratch folder with the committed scripts): after repair_design, each repair
repeater within 15 um of the point where its net's line from driver to
loads leaves the last macro it crosses moves halfway on to its loads,
before setup and hold repair. It moved 595 of 5,364 repeaters and took the
strip from 1,072 to 782 (table above), but made a new pile of 226 in one bin
in the middle of the column, and the saved route timed at -59.3 ps (TNS
-7,101.7 ps, hold -16.4 ps at SS and -15.9 ps at FF) against -33.7 ps. Its
worst path, in the divider, has no moved repeater: the legaliser displaced
the column's logic to make room for the moved ones.

Its detailed route (twelve router threads, from 01:08):

=========  ==========  ==========
pass       top-26      top-27p
=========  ==========  ==========
0          45,922      57,174
1          13,845      14,020
2          11,942      12,408
3          3,501       4,015
4          2,281       2,831
5          1,907       2,396
=========  ==========  ==========

``top-26``'s passes 0 to 3 are from its record, and passes 4 and 5 and its
report after pass 5 from its build's logs, read before that build was lost. The route was in its seventh pass when this record was written; it was not let run to the end,
since the trial's timing already rules the step out.

The router's report after pass 5 places the trial's 2,396 violations
(893 end-of-line keep-out, 675 shorts, 367 metal spacing, 262 cut spacing;
596 on M4, 479 on M6, 381 on M3, 343 on M5): 1,327 in x 500 to 525 um,
y 25 to 50 um, nearly all in x 518 to 524 um, y 25 to 40 um, the east
pin channel beside its free strip, where 620 repair repeaters and the
output block's lane clock gates (``clknet_0_u_output.g_slot[*].g_lane[7]``)
stand; 327 in x 325 to 350 um, y 25 to 50 um; 264 in x 575 to 600 um,
y 0 to 25 um; 174 in the west pin channel (x 300 to 325 um, y 50 to
75 um). The column's south-west corner, where ``top-26``'s report after
the same pass held 1,038 of its 1,730 (x 350 to 375 um, y 0 to 25 um),
now holds 46 there. Moving the repeaters cleared that corner; the east
channel's pile, which the step hardly thinned, became the worst place.

The east channel's pile (664 repair repeaters in x 516 to 524 um on
``top-27``'s global route) serves, for 490 of them, nets driven from the
west pin channel: the ``u_input.kv_wr_data`` registers stand there (x 303
to 323 um), and each drives, through its hold cells and an ``INVx4``, the
same bit of the write data (``wd_in``) of all eight memories of both groups
and one scan input (bits 20, 104, 173 and 235 traced), so the bits for the
east group
cross both value memory columns and the logic column (loads in the east
channel and at the east key memories). The step cannot move those
repeaters: halfway from the east value memories to their loads lies on the
east key memories.

The step stays in the flow, off: the top's settings turn it on only for a
trial.

Trial ``top-27b``
-----------------

``top-27b`` placed the top again from ``top-27``'s grid with the 256
``u_input.kv_wr_data`` registers held during the global placement in a bank
of 16 rows of 16 in the middle of the logic column, from (410, 50) um
(``PLACE_BANK='u_input.kv_wr_data* 410.0 50.0 16'``, ``place.tcl``), then
built the tree and the global route with the committed scripts, in a scratch
folder at eight threads. The legaliser settled the bank after the global
placement.

=========================================  ==========  ==========
point                                      top-27      top-27b
=========================================  ==========  ==========
after the tree, WNS / TNS ps               -51.3 /     -76.0 /
                                           -2,842.5    -8,802.4
after the tree, hold SS / FF ps            +11.9 /     +6.3 /
                                           +4.1        -8.0
cells after the tree                       70,188      69,027
cell area after the tree, um2              10,992.1    10,824.3
repair repeaters after the tree            5,354       4,863
x 364 to 388 um, east of the west values   1,068       427
x 464 to 476 um, west of the east values   417         130
x 516 to 524 um, east channel              663         578
x 316 to 328 um, west channel              567         735
route saved, no repair, WNS / TNS ps       -72.4 /     -97.0 /
                                           -9,827.9    -17,018.6
global route wire, um                      1,045,320   1,017,571
=========================================  ==========  ==========

The bank took the piles off the logic column's edges and saved 1,161 cells,
but the global placement around it left the probability unit's paths
(``u_array.u_prob.u_cap_multiply``) 24.7 ps worse after the tree, and the
channels' piles stayed: the registers now drive both groups from the
middle, and each group's bits still cross a value memory column. The
global route had no overflow. The repair step stopped 3 minutes in, in its
setup repair, with GRT-0013 (a net missing from the router's structures
when repair merged it with another), so the trial has no repaired route.
The hold is off: ``PLACE_BANK`` is for trials only.
