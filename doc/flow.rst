Millrace-ATTN implementation flow
=================================

The block is hardened in two levels on ASAP7. ``attn_tile`` is built once
and placed eight times in ``attn_top`` as a macro, beside the center logic
and its twelve SRAMs. Each level is synthesised by OpenROAD-flow-scripts and
then floorplanned, given its power grid and placed by the team's own Tcl
stages in OpenROAD. The back-end stages then take each level
through the clock tree, routing, an ECO stage, fill and GDS, and write the
hand-off views.

Running the flow
----------------

You run everything from the repository's root with ``make``. Each stage
reads the previous stage's result from ``build/``, so a target rebuilds only
what has changed.

=====================  ==========================================================
target                 result
=====================  ==========================================================
``tile-synth``         tile netlist (ORFS synthesis)
``tile-floorplan``     ``build/attn_tile/2_floorplan.odb``
``tile-pdn``           ``build/attn_tile/3_pdn.odb``
``tile-place``         ``build/attn_tile/4_place.odb`` and its checks and reports
``tile-abstract``      tile LEF and slow, typical and fast timing models for the top
``top-synth``          top netlist, with the tile as a macro
``top-floorplan``      ``build/attn_top/2_floorplan.odb``
``top-pdn``            ``build/attn_top/3_pdn.odb``
``top-place``          ``build/attn_top/4_place.odb`` and its checks and reports
``synth``, ``place``   both levels up to that stage
``images``             pictures of both placed levels in ``runs/``
``views``              hand-off views of both levels, from the back-end stages
``signoff``            ``signoff run`` on both levels, the floorplan checks and the
                       routing use of the center third
``ci``                 what continuous integration runs (``.ci/run``)
=====================  ==========================================================

The flow needs ``FLOW_HOME`` (OpenROAD-flow-scripts' ``flow`` folder) and
the installed ``openroad``, ``yosys``, ``klayout`` and ``signoff``. Every
OpenROAD stage uses four threads (``THREADS``), and ORFS gets
``NUM_CORES = 4``. Logs go to ``build/LEVEL/logs`` and reports to
``build/LEVEL/reports``. The top's synthesis needs the tile's abstract,
and its floorplan and later stages need the tile's final views (the stamp
``build/attn_tile/views.done``), so ``make top-place`` builds the tile to
its views first.

Stages
------

============  ===================================  ===============================================
stage         script                               what it does
============  ===================================  ===============================================
synthesis     ``flow/scripts/synth.tcl``           ORFS synthesis with clock gating added
floorplan     ``flow/scripts/floorplan.tcl``       scan flop swap, outline, pins, macros, taps
power grid    ``flow/scripts/pdn.tcl``             supply connections and the level's grid
feed points   ``flow/scripts/power_sources.tcl``   the top's bumps and the tile's feed points,
                                                   written into the sign-off configurations
placement     ``flow/scripts/place.tcl``           global placement, scan stitching, repair,
                                                   detailed placement
checks        ``flow/scripts/report.tcl``          checks of the placed database, timing report
abstract      ``flow/scripts/abstract.tcl``        tile LEF and one timing model a corner
============  ===================================  ===============================================

Each stage sources ``flow/scripts/load.tcl``, which reads the kit's cells
at the slow (SS, 0.63 V, 100 C) and fast (FF) corners, the level's macro
views, the design and the level's SDC. The settings of a level are in
``flow/LEVEL/settings.tcl``, and the level's own floorplan and grid are
in ``flow/LEVEL/outline.tcl``, ``floorplan.tcl`` and ``pdn.tcl``. The
floorplan and its sizes are derived in the floorplan description.

Synthesis
~~~~~~~~~

ORFS runs Yosys with ``flow/scripts/synth.tcl`` in place of its own script.
The script follows the stock sequence and adds two steps ahead of flop
mapping. Registers are renamed after their RTL signals, which keeps the
equivalence proofs short. Groups of at least eight registers on a port clock
that share an enable get an ``ICGx1`` clock gate, whose SE pin is tied low
until the scan step joins it to ``test_mode``. Registers behind the RTL's own
clock gates are left alone, so no gate is cascaded behind another.

The settings are in ``flow/LEVEL/config.mk``:

=======================  ===========================  =====================================================
setting                  value                        reason
=======================  ===========================  =====================================================
``CORNER``               ``WC``                       map against the slow corner
``ASAP7_USE_VT``         ``LVT RVT SLVT``             LVT flops and clock buffers, SLVT only where ABC
                                                      needs it
``ADDER_MAP_FILE``       empty                        the stock full-adder map gave slower multipliers
``SYNTH_ARGS``           ``-noabc -booth              Booth multipliers and adder trees; the tile's
                         -arith_tree``                8x8 and 32x8 products closed only with these
``DONT_USE_CELLS``       stock list and ``DFFHQx4``   ``DFFHQx4`` has no scan equivalent; given on make's
                                                      command line, since the platform sets the variable
=======================  ===========================  =====================================================

At the top, the tile's own sources are left out and its slow timing model is
read as a library, so synthesis keeps each tile as a box.

The top's ``config.mk`` also sets ``ATTN_ARRAYS_TO_FLOPS``, which maps the
register arrays to flops word by word before ``synth`` runs. Without it,
``synth`` takes arrays such as ``value_line_key``, the lane delay stages and
``query_exponents`` as memories. It widens ``value_line_key`` from 32 words
of 6 bits to 2 words of 96 and names the flops by the wide words, and it
copies two read-address registers under generated names. Six flops then
carried the name of another RTL register, and the rtl check could not pair
them. The tile is synthesised without the step, because the step changes the
tile's netlist as well and the tile's registers already pair with its RTL.

Floorplan and scan
~~~~~~~~~~~~~~~~~~

The floorplan stage reads the netlist and removes the buffers that
synthesis inserted. ABC buffers a high-fanout net as a chain of fanout-ten
buffers, 14 deep on the accumulator's swap select (run ``tile-06``), and
placement's repair then builds such nets as trees. The stage then replaces every ``DFFHQNx``
flop by the ``SDFHx`` scan flop of the same drive and threshold, with SE on
``scan_en``. It then sizes the outline from the measured cell area, places
pins and macros by query, and inserts well taps every 25 um. The scan
chains are stitched by ``flow/scripts/scan_stitch.tcl`` after global
placement, when the flops have their places. Both scripts work on the
database directly, because ``execute_dft_plan`` adds no lockup latches and
orders chains by clock only. Stitching moves each ``scan_out`` port off the
net that the RTL tied low, and ``flow/scripts/dead_logic.tcl`` then removes
the tie cells and buffers left without loads. A netlist written later would
otherwise give the old net the port's name and drive the port twice.

Where a chain ends on a flop of its own level, the stitcher puts an
``AND2x2`` (LVT) between that flop's ``QN`` and ``scan_out``, with
``scan_en`` on its other input, so ``scan_out`` is low in the functional
mode. A chain can end on a pass register without reset, and without the
gate the four-state reset simulation found some of the tile's ``scan_out``
bits unknown after reset (run ``tile-08``). At the top only the ring chain
gets a gate, because the core chains leave through the east tile's own.

At the top, the outline counts only 20 um of each 32 um pin channel between
two memory columns for cells (``pin_channel_cells``). The floorplan keeps
3 um beside each memory's halo on its pin edge free with placement
blockages, over the height of both memories (``pin_channel_free``). Without
them the placer filled the west channel to 83% cell density beside the
value memories' pins, and 24,600 of the detailed route's 31,442 reported
violations lay in that channel (run ``top-09``, review row B9). With the
whole uncounted width, 6 um a side, kept free, the channels' cells moved
into the spine under the memory groups, and the global route stopped with
overflow in the gaps beside tile 0 (run ``top-10``); with 3 um it converged
after 18 congestion iterations (run ``top-10c``). The channels still filled:
after the tree of ``top-11`` the west channel held 1,809 um2 of cells on
about 2,140 um2 of rows, up to 97% in a 10 um bin, and the detailed route of
``top-10d`` kept 83,086 violations after its first pass. A partial
placement blockage over each channel's middle, meant to cap the global
placer at 60% there, was tried in ``top-12``: the first legalisation after
placement repair had not finished after 32 minutes (under a minute without
it), and the trial was dropped. ``scripts/check_floorplan.py``, which
``make signoff`` runs on the final top (CI runs it only on the tile), holds
the blockages: it fails when a key or value memory's pin edge that faces the
other column lacks one, or when a blockage covers the channel's counted
middle. The rows under the blockages are
cut as well, since ``tapcell`` ignores placement blockages and the
legaliser's check then failed on 1,761 well taps in blocked rows.

Placement
~~~~~~~~~

Global placement is timing and routability driven. At the top, each tile's
reset spine stage is then moved into the spine's upper rows under its tile's
clock pin, together with the inverter between the stage and the tile's
``rst_n`` where there is one, since the placer left the stage of tile w0
286 um east of its tile (run ``top-09``). After stitching, the top gives
each load of a constant a tie cell of its own beside it
(``repair_tie_fanout``, ``tie_separation``): synthesis ties every constant
input to one cell, and at the top one ``TIELO`` drove 175 loads across the
die and slewed 1.12 ns at the slow corner (run ``top-09``, sign-off). The
output ports that a constant drives then get a tie cell each, placed at the
port, at both levels. Synthesis drove the tile's 128 constant outputs (lane 3
of ``key_out`` and ``val_out``) from one ``TIELO``, whose net joined those
ports inside the tile. The top's nets between two tiles were then shorted to
one another through the tile's wiring: sign-off's layout trace found 8 shorts,
each joining four adjacent key bits through that net's M3 wire along the
tile's pins (run ``top-15r``), and flat timing found the net without
parasitics. The
ports are then buffered, ``repair_design`` fixes slew, capacitance and fanout
(the SDC sets a fanout limit of 32), and the cells are legalised.
``repair_timing`` then repairs setup at the slow corner with a 20 ps margin.
At the top it uses only unbuffering, sizing, pin swaps and buffering
(``setup_repair_moves``), because the stock list of moves made no progress
there in 15 minutes. Repair may swap cells to SLVT, and the checks below hold
the share under 25%. Detailed placement and mirroring follow. Legalisation
may move a cell up to 1000 sites and 400 rows, so that a buffer which repair
left over a macro reaches a row.

At the top, every estimate of wire parasitics, from placement to the ECO
stage's new nets, uses the platform's wire resistance and 1.13 times its
capacitance (``wire_capacitance_scale`` in the level's settings). On the
routed nets of ``top-17``, extracted signal wires of 2 fF and more carried
13% more capacitance than the global route's estimate of the same nets, and
setup on the extracted wires read 12.6 ps worse at the median endpoint
(record ``top-19``). The tile keeps the platform's figures.

Checks
~~~~~~

``flow/scripts/report.tcl`` reads the placed database with the functional
mode's SDC and fails the target on any of these:

- an unconstrained endpoint, a missing clock, a loop or a register on two
  clocks (``check_setup``)
- an object that the SDC names and the design lacks (checked by
  ``load.tcl`` in every stage)
- an illegal placement, or a macro that is not fixed inside the die
- a supply pin that is not on ``VDD`` or ``VSS``, or a supply net that
  ``check_power_grid`` finds broken

It writes setup (slow corner), hold (fast corner) and electrical reports,
and ``reports/4_place_figures.txt`` with the worst slack, total negative
slack, worst hold slack, cell count, cell area, SLVT share and utilization.
All timing at this stage uses ideal clocks and placement parasitics.

``scripts/route_usage.tcl`` global-routes the placed top on M2 to M7 and
reports, for each of M4 to M7, the share of the free tracks in the middle
third of the die that the routes take (wire length times pitch over the area
that no macro or supply strap blocks). It fails at 85% or more. Run it as
``ROUTE_DATABASE=build/attn_top/4_place.odb openroad -exit scripts/route_usage.tcl``.

``scripts/check_floorplan.py LEVEL`` then holds the placed database to the
floorplan and scan targets: pin edges and layers, supply layers, the tiles'
order, orientation and channels, the memories' orientation and pin edges,
the aspect ratio, utilization, SLVT share, keep-outs, and every scan chain
traced from ``scan_in`` to ``scan_out``, with one ``scan_en`` gate on each
chain that ends on a flop of its own level and none on the others. It reads
``build/LEVEL/4_place.odb`` unless ``CHECK_DATABASE`` names another, and
runs inside ``openroad -python``.

Back-end stages
---------------

The back-end stages continue from ``4_place.odb`` of each level. Each
stage reads the previous stage's database and saves its own, so you restart
from the stage that changed. The targets are defined in ``flow/backend.mk``
and the level's settings in ``flow/LEVEL/backend.tcl``.

=====================  ===========================================  ===================================
target                 result                                       script
=====================  ===========================================  ===================================
``tile-cts``           ``build/attn_tile/5_cts.odb``                ``flow/scripts/cts.tcl``
``tile-route``         ``6_groute.odb``, then ``7_route.odb``       ``flow/scripts/route.tcl``
``tile-eco``           ``8_eco.odb``                                ``flow/scripts/eco.tcl``
``tile-final``         ``6_final.odb``, DEF, netlist and GDS        ``flow/scripts/finish.tcl``
``tile-views``         LEF, Liberty at each corner, SPEF, SDC       ``flow/scripts/views.tcl``
``top-cts`` and so on  the same stages of ``attn_top``
=====================  ===========================================  ===================================

Clock tree
~~~~~~~~~~

The tree is built from LVT buffers (``BUFx4`` to ``BUFx12f``, with a
``BUFx16f`` root), the flops' own flavour. Clock wires are estimated with
M5's resistance, since the platform's default clock estimate is for the
lowest layers and nearly triples the insertion delay. Once the tree is
built, the stage sets ``clock_tree_built`` and reads the SDC again, so that
the port delays count from the registers' mean clock arrival. It then
repairs slew and capacitance, setup at the slow corner with a 10 ps margin,
and hold at both corners with a 10 ps margin. The hold margin covers the few
picoseconds by which flat timing reads a tile's hold worse than the tile
alone.

At the top, the memories' and the tiles' clock pins are taken off the clock
net before the tree is built. The tree builder would otherwise put the
memories, the tiles and all 126 clock gates on one macro tree, reach the
tiles late through an H-tree, and then delay every register by the tiles' pin
latency plus their Liberty insertion: in run ``top-05`` the center's
registers came at 648 to 805 ps. Instead, after the register tree is built,
each memory gets a buffer of its own beside the nearest register leaf,
sharing that leaf's input, and the tiles get a trunk of their own from a root
buffer at the clock port: repeaters every 130 um to the middle of each side's
tiles, then a buffer between each pair of tiles. Delay buffers of about 20 ps
then go ahead of whichever side is early, so that the tile pins plus the
middle of the tile's Liberty clock tree paths meet the registers' mean
latency at the slow corner. On the placed top of ``top-05`` this took the
registers' mean latency from 733 to 519 ps, the tile pins within 8 ps of
each other, and the hold buffers after repair from 14,963 to 9,973 (run
record ``top-05-clock``). Each tile's reset spine stage is clocked from
its own tile's pair buffer rather than the register tree, so that the
stage and the tile it resets share their clock path; on the register tree
the stages under the far tiles came 264 ps after their tile's pin (run
``top-08``).

At the top, hold repair may use the kit's delay cells (``HB1xp67`` to
``HB4xp67``, which the platform's list of unused cells otherwise keeps out of
every repair; ``hold_delay_cells``). On ``top-10c``'s tree repair put in
12,159 hold buffers, chains of ``BUFx2`` (886 um2), 5,374 of them in the
west pin channel and 1,214 of those chains ending at scan inputs; with the
delay cells the same placement took 5,885 ``HB4xp67`` and 10 ``BUFx2``
(601 um2; repair's own count, RSZ-0032, reads 2,712), and the top's cell
area after the tree fell from 11,016 to 10,731 um2 (run ``top-11``).

At the top, sink clusters span at most 25 um. With 40 um, one leaf joined
registers in the west pin channel with registers east of the value
memories, 51 um apart across a memory column, and its routed net slewed
145.6 ps at TT against the 60 ps limit (run ``top-09``, sign-off).

At the top, the tree stage then moves each buffer that feeds only leaf
buffers to the middle of its loads where it stands more than 30 um from it
(``clock_branch_offset``): the tree builder leaves such a buffer at its
branch point, up to 96 um from its loads in the pin channels on
``top-18``'s tree. The builder's dummy loads, whose outputs are open, count
neither as loads nor for the middle, and move beside their buffer. Before
they did, a branch with a dummy load was never moved and one dummy stood
81 um behind its moved buffer, so that on ``top-24``'s tree the leaves of
those branches came 110 to 230 ps after their branch buffer against 40 to
70 ps elsewhere (SS, placement estimate).

Sign-off holds every register on a port path within 5% of the period
(47.05 ps) of the mean clock arrival. The tree stage therefore feeds each
branch buffer above a port register that comes more than 35 ps after the
mean (``port_skew_bar``) from the net above its parent instead, latest
first, and keeps the change only where that register's branch then comes at
least 10 ps earlier (``port_branch_gain``) and none of its port registers
falls more than 35 ps before the mean. On ``top-25``'s tree every late port
register hung below one level-3 buffer whose subtree the builder had run
back and forth across the west pin channel; its four branch buffers moved
up, and no port register stayed over the bar (trial ``top-25p``). Port registers that come
early get delay buffers in the ECO stage (below).

Routing
~~~~~~~

The tile routes signals on M2 to M5 and its clock on M4 and M5. The top
routes signals on M2 to M7 and keeps M8 and M9 for its supply mesh. Global
routing keeps a reserve of 0.25 of the tracks on the horizontal layers and
0.15 on the vertical ones M3 and M5. A flat 0.25 left three vertical edges
over the tile's value multipliers over capacity (run record ``tile-05-groute``). At the top, M6 and M7 keep
0.10, and the global router gives the 5 percent of nets with the worst slack
precedence in its congestion iterations (``-critical_nets_percentage``).
Without it, clock nets in the logic column detoured as far as the spine and
their registers came up to 140 ps later on the global route's parasitics
than on the tree's estimate (run ``top-08s``). The top's global route also
runs in the router's resistance-aware mode: without it, one leaf of the
output registers' gated clock ran 245 um on M2 to M5 for a 71 um span, and
its registers came 155 ps late; with it no register came more than 22.2 ps
late (run ``top-10d``).
In the tile, slew and capacitance are repaired after global routing on
the global route's parasitics, then setup and hold; after each of the two
steps the cells are legalised and the nets that changed are routed again
incrementally. The top's global step only routes and saves
(``groute_global_repair``), and a repair step follows in a session of its
own (``ROUTE_STEP=repair``). On ``top-23`` the global step's two rounds of
repair on global-route parasitics took 2 h 22 min and ended at -61.8 ps;
without them the repair step alone ended at -36.7 ps on the global route's
estimate, 13.4 ps worse than after both, 26 minutes after the tree (trial
``top-24g``). It first delays each clock gate that clocks only
registers of a pattern that the level's ``useful_skew_gates`` names, by a
chain of buffers of the gate's own (``delay_clock_gates`` in
``flow/scripts/useful_skew.tcl``). The top names the denominator sums, whose
eight gates go behind three ``BUFx4`` each: the tree clocked the probability
unit's tag registers, which select what each sum adds, about 90 ps after the
sums, and those paths kept -61.8 ps on ``top-23``'s saved route at their
cells' fastest sizes. The sums feed no other register with less than 200 ps
of setup slack. The step then repairs slew, capacitance, setup and hold on
the placement estimate and legalises, all inside one incremental route, so
that the saved route is the one that was routed after the last change.
Repair on the global route's parasitics inside an incremental route stopped
with GRT-0228 (an edge usage of 65,535, an underflow) on ``top-23``, and
after the gates' buffers it stopped with EST-0104 (inconsistent parasitics
state); on the placement estimate the step took 6 minutes. On ``top-10d``
the global step's own last pass, which repairs first and routes after, saved
a route at -209.6 ps from an inverter whose new route to a tile input ran
257 um for a 39 um span, which the repair step took to -73.1 ps.
Repair places a long net's repeaters along its Steiner tree without regard
to the macros under it, and the legaliser moves each one that lands on a
memory to the nearest free row, so every net across a memory column gets a
repeater on the column's edge: on ``top-27``'s global route 1,072 of the
top's 5,365 repair repeaters stood in the 24 um east of the west value
memories, where ``top-26``'s detailed route kept most of its violations.
``flow/scripts/repeater_piles.tcl`` can move such repeaters halfway on to
their loads after the repair step's ``repair_design``
(``REPEATER_PILE_DISTANCE``); on ``top-27`` it thinned that strip to 782 but
left setup 25.6 ps worse and more violations after each of the detailed
route's first six passes (trial ``top-27p``), so it is off.
For trials, ``PLACE_BANK`` holds a bank of registers in rows at a given
place during the global placement (``hold_bank`` in
``flow/scripts/place.tcl``). Holding the ``u_input.kv_wr_data`` registers,
which feed the write data of all eight memories, in the middle of the logic
column took the piles off the column's edges but left the channels' piles
and setup 24.7 ps worse after the tree (trial ``top-27b``); the flow holds
no bank.
``scripts/clock_delta.tcl`` measures how far each register's
clock arrival moves between the tree's estimate and a global route.
The global step holds every cell of the clock tree in place (``FIRM``),
buffers, gates and the tree's dummy loads. The legaliser after each repair
pass used to nudge a few clock buffers by 0.4 to 1.2 um, and the
incremental route then routed their nets again through full gcells. On
``top-17`` that touched 26 clock nets and five of the six above
``u_output.group_done``, whose branch across the east value memories grew
from 157 to 246 um of guides, and the port registers beyond the 47.05 ps
port skew limit went from 0 to 15 during the global step. With the tree
held, a trial of the same step left none beyond it.

Detailed routing runs with a fixed seed, on eight threads for the tile and
twelve for the top. For a first layout of a level whose route does not
converge, ``ROUTE_END_ITER`` stops the router of the route and ECO stages
after that many iterations, and the stage keeps the violations that are
left.

ECO and finish
~~~~~~~~~~~~~~

The ECO stage extracts the routed database with the platform's OpenRCX
rules and times it at both corners. First, before the constraints are read,
it delays the clock of each register that the level's ``useful_skew`` names
by a chain of buffers of the register's own (``flow/scripts/useful_skew.tcl``).
In ``top-09`` five ``BUFx2`` delayed ``u_output.drain_ready`` by about
91 ps at the slow corner, since ``out_ready`` reaches it through 13 cells and
the tree clocked it 72 ps before the registers' mean. The tree of ``top-15``
clocks it 20 ps early and the path meets setup at the global route, while the
chain would put it 71 ps after the mean, beyond the 47 ps port skew limit, so
the top now names no register. In the same way, each register that
``flow/scripts/clock_slew.tcl`` lists gets a ``BUFx4`` of its own in front of
its clock pin. That script times the routed layout at the typical corner,
alone, and lists every register whose clock pin slews over 55 ps, 5 ps inside
sign-off's 60 ps, for the wires that the ECO routes again. Such pins sit at
the far end of a long leaf net, where a register was placed away from its
cluster (run ``top-15``). Last, each clock pin that
``flow/scripts/port_skew.tcl`` lists gets its count of ``BUFx4``. That
script times the routed layout at the slow corner, alone, takes each
register's clock latency midway between its early and late arrival, as the
SDC's port budgets do (``::clock_arrival::measure``), and their mean over
the level's flops, and finds the registers on port paths
(fed by a data input or feeding a data output) that are clocked over 35 ps
before it, 12 ps inside sign-off's 47.05 ps (5% of the period). Where such a
register hangs below a clock gate, the gate's clock pin is delayed, so the
whole gated group moves, and the gate's enable gains the same time. One
``BUFx4`` counts as 30 ps, as in the kit's slow tables at 20 to 40 ps input
slew. The 128 ``out_data`` registers below the output clock gate sat 33 to
55 ps early, 85 of them beyond the limit (run ``top-15r``, sign-off); on
``top-15``'s routed wires the script lists that gate with one buffer, and
the tile, none. The script does not move a register clocked late: on
``top-17``'s routed wires it listed nothing, and sign-off found 71 port
registers up to 77.9 ps after the mean (``u_output.group_done``, run
``top-17r``). Its set of port registers matches sign-off's 426 at the top,
but at the tile it finds 831 where sign-off counts 1,211. The constraints are read after the
change, since OpenSTA keeps an input delay's reference pin across later
changes to clock pins and then times ports from the wrong register. Where slew, capacitance, setup or hold
still fail, it locks every placed cell, repairs, and legalises only the new
and resized cells. It then rips up the wires of every net whose pins, or
whose cells' masters, places or orientations, changed, and routes those nets
again incrementally. The incremental global route is opened before the
first change, the clock-pin buffers included, since the global router gives
a guide only to a net that changes while it is open, and the detailed
router leaves a net without a guide unrouted (run ``top-17``). A first version that kept those wires grew to 846,867
violations in its detailed route (run ``tile-06``). Where the router stops because a
pin has no access point (DRT-1231), mostly on a net that the ECO left alone
but whose old wires now block the pin, the stage rips that net up as well and
routes again, up to five times (run ``top-15``). The finish stage fills
every free site with plain filler cells, checks the supplies, routing and
antennas, renames any net that carries a port's name without the port (the
top's constant net kept the name ``scan_out[0]`` after the stitcher moved the
port to its chain, and the written netlist joined the two, run ``top-09``), writes ``6_final.odb``, the DEF and the netlist without physical
cells, and times the extracted layout. KLayout then streams the GDS with the
platform's layer map from a technology file that names every LEF by its
absolute path.

Views
~~~~~

``views.tcl`` runs once for each corner (slow, typical, fast), with only that
corner loaded. With several corners in one session, every timing model would
get the slow corner's clock to output and hide hold misses at the top. Each
session extracts the final layout, writes its SPEF and the timing model from
the ``views`` mode of the SDC, which has no driving cells. The slow session
also writes the abstract LEF and the functional mode's SDC with the measured
reference pins. The top reads the tile's LEF and Liberty from
``build/attn_tile``.

``make timing-model-tile`` and ``make timing-model-top``, which ``make
signoff`` runs once the views exist, hold each level's slow and fast models
to its routed layout with ``scripts/check_timing_model.tcl``, one corner a
session. The script reads ``6_final.odb`` with the views mode of the SDC and
the SPEF that ``views.tcl`` wrote, and times the layout as
``write_timing_model`` does, without port delays, external loads, derates
or clock uncertainty and with ideal input transitions. It compares the
rising and falling clock to output delay of two outputs and the setup and
hold of one input with the arcs that it reads from the Liberty file:

=========  ================================  ==============
level      outputs                           input
=========  ================================  ==============
tile       ``ctl_out[0]``, ``prob_out[0]``   ``ctl_in[0]``
top        ``out_valid``, ``in_credit``      ``in_valid``
=========  ================================  ==============

An output's table is read at the pin's own capacitance, which is the load
that a timer gives the model's pin with nothing attached. The check fails
on an arc that differs from the layout by more than 1 ps, and on a missing
file or an arc that it cannot find or read. A model written with a driving
cell fails it, because the driver's delay and slew then sit in every arc
that starts at an input, the clock's included.

The abstract stage writes the same files from the placed tile for the top's
synthesis, and from the globally routed tile when you set
``ABSTRACT_SOURCE=6_groute.odb``, so that the top's tree can be built while
the tile is routed in detail. The tree then balances against the tile's
insertion after its own tree rather than the final one. Every stage also
honours ``BUILD_DIR``, which puts a trial run of a level in a folder of its
own beside the one that ``make`` uses.

Never edit a stage's script while that stage runs. OpenROAD reads its
script as the session goes, so an edit above the point it has reached
shifts what it reads next: the global step of run ``top-18`` stopped on
``invalid command name "legalise_and_rerouteck_placement"`` after
``route.tcl`` was changed under it. To work on the flow during a long run,
start the run from a copy of the tree (``git archive HEAD``).

Constraints
-----------

The constraints are ``constraints/attn_tile.sdc`` and
``constraints/attn_top.sdc``, in picoseconds and femtofarads. Each is
read in one of four modes, chosen by the variable ``ATTN_MODE``:

========  ==========================================================  ========================
mode      case analysis and clocks                                    used by
========  ==========================================================  ========================
func      ``scan_en`` and ``test_mode`` low, ``clk`` at 941 ps        sign-off
shift     ``scan_en`` and ``test_mode`` high, ``clk`` at 10 ns        sign-off
flow      test inputs free and not timed, ``clk`` at 941 ps           layout stages
views     as flow, without driving cells                              both levels' timing models
========  ==========================================================  ========================

The flow mode leaves the test inputs free, so the scan paths are timed at
the functional period and get hold repair, and sign-off's modes then hold
them by case analysis. The views mode leaves out ``set_driving_cell``,
because ``write_timing_model`` would count the input driver into every arc
of a level's model.

Both files source the sign-off tool's ``sdc.tcl`` and give port budgets
against the registers' mean clock arrival (``at_mean_arrival``), which is
the clock's edge until the tree is built.

Sign-off configuration
----------------------

``signoff/attn_tile.toml`` and ``signoff/attn_top.toml`` include the locked
limits and add the design files, the modes, the tile's port budgets, the
macros, the crossings and the inserted scan ports. ``designs/attn_tile.json``
tests the tile where it stands in the top's testbench (``dut.u_tile_w0``).
What is known to fail is listed in ``signoff/pending``.

Flat timing
-----------

Sign-off times each level on its own, and the top sees every tile only
through the tile's timing model. ``scripts/flat_timing.tcl`` times the whole
block instead. It links the top's final netlist with the tile's, reads every
cell and memory by its Liberty at one corner, gives each of the eight tile
copies the tile's parasitics under its instance path, and reads
``constraints/attn_top.sdc`` in one mode. A path from a tile into the center
or into the next tile is then timed through both clock trees and the wires
on both sides of the boundary.

You run one mode and one corner a session, in OpenSTA:

::

   FLAT_MODE=func FLAT_CORNER=slow sta -threads 4 -no_init -exit scripts/flat_timing.tcl

``make flat-timing`` runs the four sessions (``func`` and ``shift`` at the
slow and the fast corner) as ``flat-timing-MODE-CORNER``. The script is set
by environment variables:

================================  ===============================  ==================================
variable                          values                           default
================================  ===============================  ==================================
``FLAT_MODE``                     ``func`` or ``shift``            none
``FLAT_CORNER``                   ``slow`` (SS) or ``fast`` (FF)   none
``FLAT_SOURCE``                   ``signoff``, ``flow`` or         ``signoff``
                                  ``placed``
``FLAT_REPORTS``                  a folder                         ``build/flat_timing/MODE_CORNER``
``FLAT_UNANNOTATED_LIMIT``        a count                          0
``FLAT_TILE_NETLIST``             a file                           the source's
``FLAT_TOP_NETLIST``              a file                           the source's
``FLAT_TILE_SPEF``                a file                           the source's
``FLAT_TOP_SPEF``                 a file                           the source's
================================  ===============================  ==================================

The source names where the netlists and parasitics come from:

===========  ==========================================  =====================================================
source       netlists                                    parasitics
===========  ==========================================  =====================================================
``signoff``  ``build/signoff/LEVEL/layout/final.v``      ``build/signoff/LEVEL/parasitics/SS.spef`` or
                                                         ``FF.spef``, extracted by the sign-off run
``flow``     ``build/LEVEL/6_final.v``                   ``build/LEVEL/LEVEL_slow.spef`` or ``_fast.spef``,
                                                         written by ``views.tcl``
``placed``   named by ``FLAT_TILE_NETLIST`` and          none
             ``FLAT_TOP_NETLIST``
===========  ==========================================  =====================================================

The ``placed`` source only serves to work on the script before a level is
routed. Its netlists are written from the placed databases with
``write_verilog``, the clocks stay ideal and no parasitics are read, so its
result is never a sign-off result and the script says so. Every other source
must bring all four files.

The top's SPEF is read first and each tile's after it. OpenSTA keeps one
parasitic network for a net that crosses into a tile, and reading the top's
SPEF replaces that whole network, so a tile read earlier would lose its side
of every boundary net. The parasitics are read once more after the
constraints, because a load that the SDC sets after them is otherwise timed
wrongly. The script also reads run-time copies of the kit's sequential
libraries, in the reports folder, without the enable condition on the clock
gates' clock arcs. With ``test_mode`` held at 1, OpenSTA passes no rising
edge through an ``ICGx`` cell that keeps that condition, which left 16,790
endpoints unconstrained in the shift mode.

In the flat session the SDC's ``at_mean_arrival`` averages over every
register of the block, the tiles' included, so the port budgets count from a
slightly different reference than in the top's own sign-off, which averages
over the top's registers alone.

A session fails with ``FAIL`` and exit status 1 on any of these:

- a netlist or SPEF that is missing
- a tile instance that does not link, or a cell or memory without a timing view
- SPEF warnings, loaded drivers without parasitics, and drivers whose loads the
  parasitics do not all reach, more than ``FLAT_UNANNOTATED_LIMIT`` together
- a warning while the SDC is read
- a warning from ``check_setup``, such as an unconstrained endpoint or an
  unclocked register
- negative setup or hold slack, recovery, removal and clock gating checks included

It writes these reports:

=======================  ================================================================
file                     contents
=======================  ================================================================
``figures.txt``          worst setup and hold slack, total negative slack, and the worst
                         setup and hold slack through each tile's pins
``setup.rpt``,           the ten worst setup and hold paths
``hold.rpt``
``boundary_setup.rpt``,  the ten worst setup and hold paths through any tile pin
``boundary_hold.rpt``
``annotation.rpt``       drivers without parasitics, or with loads outside them
``check_setup.rpt``      unconstrained endpoints, unclocked registers and loops
=======================  ================================================================

So far the script has run only on the placed netlists of both levels, since
no level had a final netlist yet. Each session linked 259,344 cells and
memories and took about 80 s. With placement parasitics estimated by
``estimate_parasitics -placement`` and written as SPEF, a development run
read all nine files without a warning. It failed on 73 drivers whose loads
lay outside their parasitics, every one a buffer of the RTL's tied
``scan_out`` bits that scan stitching leaves on a net named like the port.
That session took 8 minutes, because the placed clock nets have no tree.

Supply feed points
------------------

Sign-off reads the static drop from the points where current enters each
supply net. A net with pins is fed over all of them by default, which for the
top means every M9 strap along its whole length and shows almost no drop. The
sign-off configurations therefore name the feed points of both levels under
``[power]`` as ``sources.VDD`` and ``sources.VSS``.

The top is fed from a flip-chip micro-bump array over the block. The top's
M9 straps run north to south in pairs every 10.8 um, VSS centred at
x = 11.34 + 10.8 j um and VDD 3.0 um east of it. The bumps stand on every
second pair, at bump positions k = j / 2 every 21.6 um, in this pattern:

===========================  ====================================================
item                         value
===========================  ====================================================
rows                         y = 17.28, 51.84 and 86.40 um, 34.56 um apart
bumps in a row               43.2 um apart, two bump positions; the middle row
                             is shifted by one position (21.6 um)
nearest bumps                40.8 um apart on neighbouring rows, a usual micro-bump pitch
pad                          16 um, over one strap pair, joined to its own net's strap
nets                         VDD and VSS alternate along each row, 29 VDD and 28 VSS
VDD bumps                    positions k = 1, 5, 9 ... 37 in the outer rows and
                             k = 2, 6 ... 34 in the middle row
VSS bumps                    k = 3, 7 ... 35 in the outer rows and
                             k = 0, 4 ... 36 in the middle row
feed points                  five a bump on its M9 strap, 4 um apart across the pad
edge                         a pad that would reach past the die is left out
===========================  ====================================================

``flow/scripts/power_sources.tcl`` generates the ``[power]`` section of the
top's sign-off configuration from the grid of a saved database, so the points
follow the outline: for the 804.816 um die of run ``top-07`` it left out the
VDD bumps of position 37, which the 827.28 um die of run ``top-08`` has again.

Sign-off takes M9 at 0.4 ohm a square, so the width of a pad matters. A bump given as one
point instead of five read 9.9% instead of 7.0% in the estimate below.

A tile is fed where the top's grid lands on it. The top's M6 straps, the
core's and the tiles' own, cross every M5 strap of the tile and are joined
to it by a via at each crossing, 18 crossings a strap, so each net has 504
feed points on M5 (28 straps). In the tile's coordinates, with the tile
standing at y = 6.48 um in the top, they are:

=====  =========================  ===========================
net    x um (28 straps)           y um (18 M6 straps)
=====  =========================  ===========================
VDD    1.812 + 2.16 i             2.544 + 5.4 j
VSS    1.62 + 2.16 i              2.16 + 5.4 j
=====  =========================  ===========================

Here i runs from 0 to 27 and j from 0 to 17. ``flow/scripts/power_sources.tcl``
reads these vias from a database of the top and writes the ``[power]``
section of the tile's sign-off configuration; it fails unless all eight
copies, the mirrored ones included, show the same points. Up to run
``tile-10`` the configuration named 9 rows a net at y = 7.404 + 10.8 j (VDD)
and 7.02 + 10.8 j (VSS) and 27 straps, from the grid before the tiles' own
M6 straps were added.

These points were tried with OpenROAD's ``analyze_power_grid`` on the placed
top, each bump a 16 um square, at the typical corner (0.7 V). The power was
132 mW, from OpenSTA with an activity of 0.1 on every net, 8.6 mW for each
tile from the flat placed netlists, and the memories' Liberty power of 3.0 mW
each. The figures are estimates on a placed layout:

=======================================  ===========  ===========  ================
grid                                     VDD worst    VSS worst    over the tiles
=======================================  ===========  ===========  ================
M8 and M9 at 21.6 um (top-08's grid)     7.0%         6.2%         2.8%
M8 and M9 at 10.8 um (trial)             5.9%         5.0%         2.0%
=======================================  ===========  ===========  ================

The worst point is the scale memory ``u_scale_ping``, whose Liberty power is
five times the 0.6 mW that the specification gives it. Over the tiles the
drop exceeded the top's 2.0% share with that grid, and only reached it
with twice the M8 and M9 straps.

Sign-off's ``ir`` check on run ``top-09``'s final layout read 8.94% on VDD
and 7.55% on VSS, worst at ``u_scale_ping`` (review row B11). The grid was
then reworked on a copy of that final database: the grid rebuilt by
``pdngen``, then OpenROAD's ``analyze_power_grid`` with sign-off's layer
resistances, the sign-off power run's instance powers and these feed
points. The first row reproduces sign-off's figures. All are estimates on
``top-09``'s layout, not sign-off results:

=============================================================  =========  =========
grid                                                           VDD worst  VSS worst
=============================================================  =========  =========
as built in ``top-09``: M7 to M9 every 21.6 um                 8.94%      7.55%
M7, M8 and M9 every 10.8 um, M8 and M9 2.0 um wide             4.62%      not run
and a grid of their own for the small memories, up to M7       1.93%      3.19%
and that grid's halo only at the memories' sides               1.93%      1.70%
and M8 and M9 pairs 1.0 um apart (M8.S.8, M9.S.8)              1.96%      not run
and an M6 strap of the tiles' own between two of the core's    1.73%      1.71%
=============================================================  =========  =========

The last row is the grid of ``flow/attn_top/pdn.tcl``. Sign-off's own ir
check, run alone on a copy of ``top-09``'s final database with this grid
rebuilt on it and the feed points it gives, passed at 1.91% on VDD and
1.80% on VSS, worst at the two scale memories; its power figures are its
own, which explains the difference (record ``top-10``). The scale memory is
5.5 x 11.2 um. No core M7 or M8 strap crossed it, and its 5 mA reached M7
through one M6 strap 10 um long. Over the tiles the drop is now 1.2 to 1.6%.
With M6 and everything above it made ideal, the drop on top-09's grid
would be 1.1%. M8 can be no wider than 2.0 um (the technology's maximum
width), M7 no wider than 0.64 um (the kit's M7.W.2), and 2.0 um straps need
1.0 um between them (M8.S.8, M9.S.8; top-09's pairs stood 0.4 um apart).
M7 straps 1.088 um wide read 1.77% and 1.64% but break M7.W.2. The M7
straps now take 11% of M7's tracks where they cross a pin channel, against
4% before; in top-09 the signals used 42% of M7 over the west channel. The
tiles' extra M6 straps lie over the tiles only, where no bus crosses, and
the M6 straps over the memory columns keep their pitch.

Sign-off's ir check on run ``top-17r`` read 2.87% on VSS, at three
``BUFx16f`` clock delay buffers in the spine's top row under the pong memory
``u_kv_v_hi_pong``. The memories' grid had a halo of 0.54 um below each pong
memory, which is exactly the gap to that row's VSS rail, so the core grid put
no via stack on the rail for 39 to 41 um under each of the four pong
memories. The M1 and M2 rails together have about 28 ohm per um, and the
buffers' 82 uA crossed up to 23 um of them; about 15 of the 20 mV lay
between the rail and M5. The halo now stops at the memories' bottom edge.
On a copy of ``top-17r``'s final database, with the grid rebuilt and the
same inputs as the estimates above, OpenROAD's ``analyze_power_grid`` read
(estimates, not sign-off results):

====================================  =========  =========
grid                                  VDD worst  VSS worst
====================================  =========  =========
as built in ``top-17r``               1.62%      2.87%
with no halo below the memories       1.62%      1.85%
====================================  =========  =========

The first row matches sign-off's 1.63% and 2.87%. The new worst VSS point is
tile ``u_tile_e3`` (13.0 mV), and sign-off's own ir check, run alone on the
rebuilt copy, passed at 1.86% on VSS and 1.63% on VDD. ``check_power_grid`` passes a rail that is
joined to the straps only at its ends, so the grid stage also fails when a
rail runs more than 10.8 um between two via stacks. On top-17's floorplan
with the old halo it names the four rails (record ``check-01-bad-input``).

Continuous integration
----------------------

``.ci/run`` runs from a clean clone: it installs pytest and numpy and runs
``make check`` (``scripts/check.sh``). That runs ``signoff run --only
lock,design,bench,mutants`` on both levels, builds the tile through
placement with its checks, runs ``signoff run --early`` on the placed tile,
runs ``check_floorplan.py`` on the tile, synthesises the top on the tile's
abstract, runs ``signoff run --early`` on the top's netlist, and runs the
model's tests. The same steps, run from a clean copy of the tree with an
empty home folder, took 12 minutes on this machine, 5.5 of them in the
testbench and mutant runs, and passed.
