# attn_top back-end settings

# Routing layers below the M8 and M9 supply mesh
set signal_layers M2-M7
set clock_layers M4-M7

# Global routing reserves, as in the tile on M2 to M5
# M6 is the only horizontal layer over the memories, which block M1 to M4, so
# every bus between the center and the tiles crosses the memory groups on it.
# No cell, memory or tile has a pin on M6 or M7 (only the ring and scan ports
# at the die's west and east edges), so they keep a smaller reserve: on
# top-07's placement, 0.10 there in place of 0.25 took the global route's
# overflow from 8,249 to 850.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.10 M7 0.10}

# Global routing gives the worst nets by slack precedence in its congestion
# iterations. Without it, clock nets in the logic column detoured as far as
# the spine, and the registers behind them came up to 140 ps later on the
# global route than on the tree's estimate (run top-08s, 183 registers over
# 100 ps); with 5 percent, 73 ps at most and none over 100 ps.
# The resistance-aware mode keeps long clock nets on the upper layers: without
# it one gated clock leaf detoured on M2 to M5 and came 155 ps late (top-10d).
set global_route_args {-critical_nets_percentage 5 -resistance_aware}
# Repair the saved global route once more in a session of its own (route.tcl)
set groute_repair_session 1
# The global step only routes, and the repair step repairs on the placement
# estimate. On top-23 the global step's two rounds of repair on global-route
# parasitics took 2 h 22 min and ended at -61.8 ps, where the repair step
# that followed took 6 minutes.
set groute_global_repair 0

# Clock tree in LVT, the memories' clock pins hung on the register tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
# A leaf cluster of 40 um joined registers in the west pin channel with
# registers east of the value memories, 51 um apart across a memory, and
# its routed net slewed 145.6 ps at TT against the 60 ps limit (63 pins,
# run top-09, sign-off). At 25 um no cluster spans a memory column.
set clock_cluster_diameter 25
set detached_clock_pins {fakeram7_* clk}
# A buffer that feeds only leaf buffers moves to their middle when it stands
# farther than this from it (um)
set clock_branch_offset 30
# A branch buffer above late port registers is fed from the net above its
# parent where that brings them this much earlier (ps, cts.tcl)
set port_branch_gain 10.0

# Registers whose clock pins slew over this at TT on the routed wires get a
# clock buffer of their own in the ECO stage (clock_slew.tcl). The bar sits
# 5 ps inside the 60 ps limit, for the wires that the ECO routes again.
set clock_pin_slew_bar 55.0
set clock_pin_buffer BUFx4_ASAP7_75t_L

# Port registers of clk clocked earlier than the mean arrival by more than
# this at SS on the routed wires get clock buffers (port_skew.tcl) in the
# ECO stage, one BUFx4 (about 30 ps at SS in the kit's tables at 20 to 40 ps
# input slew) for each 30 ps. Sign-off allows 5% of the period (47.05 ps);
# the 128 out_data registers below the output clock gate sat 33 to 55 ps
# early (run top-15r, sign-off).
set port_skew_clocks {clk}
set port_skew_inputs {in_* out_ready}
set port_skew_outputs {out_* in_credit}
set port_skew_bar 35.0
set port_skew_buffer_ps 30.0

# Tile clock trunk along the spine, in the tree's own buffers
# A repeater every 130 um reached the far tiles about 25 ps sooner than one
# every 60 um. Delay buffers of about 20 ps each at the slow corner then align
# the trunk with the registers.
set tile_clock_pins {attn_tile clk}
set tile_trunk_buffer BUFx16f_ASAP7_75t_L
set tile_branch_buffer BUFx12f_ASAP7_75t_L
set tile_trunk_step 130.0
set tile_trunk_y 2.7
set delay_buffer_ps 20.0

# No useful skew at the ECO stage
# Five BUFx2 once delayed u_output.drain_ready's clock by 91 ps, when the tree
# clocked it 72 ps before the registers' mean and out_ready missed setup by
# 79.8 ps (run top-09). The tree of top-15 clocks it 20 ps early, and that
# path meets setup by 11.2 ps at the global route; the same chain would put it
# 71 ps after the mean, beyond the 47 ps port skew limit.
set useful_skew {}

# Delay the clock gates of the denominator sums at the global route's repair
# The probability unit's tag registers select what each sum adds, and the
# tree clocked them about 90 ps after the sums' gated branch (497 against
# 409 ps at SS on top-23's tree). Those paths kept -57.6 ps on the global
# route after two rounds of repair, at their cells' fastest sizes. No path
# from the sums to another register had less than 200 ps of setup slack,
# so a later clock costs no other path; on the placement estimate each
# BUFx4 gained about 20 ps on them and took about 8 ps from the hold slack
# at FF of the scan paths into the sums, which the same step repairs.
set useful_skew_gates {u_array.u_denominators.sums* 3}
set useful_skew_buffer BUFx4_ASAP7_75t_L

# The global route's repair step can move repair's repeaters that stand
# within a distance of the point where their net's line leaves a macro
# halfway on to their loads (repeater_piles.tcl); REPEATER_PILE_DISTANCE
# (um) turns it on for a trial. On top-27's placement 15 um moved 595
# repeaters and left setup at -59.3 ps against -33.7 ps, and the detailed
# route's first six passes found more violations (trial top-27p), so it is off.
if {[info exists ::env(REPEATER_PILE_DISTANCE)]} {
  set repeater_pile_distance $::env(REPEATER_PILE_DISTANCE)
}

# Hold repair may use the kit's delay cells, which the platform keeps out;
# chains of BUFx2 crowded the pin channels (record top-11).
set hold_delay_cells {*/HB*xp67_ASAP7_75t_*}

# Repair margins
set setup_margin 10
set hold_margin 10

# ECO delay cells for the data pins that hold repair leaves short
# One HB1xp67 adds about 13 ps at FF and 30 ps at SS.
set hold_pin_cell HB1xp67_ASAP7_75t_R
set hold_pin_margin 5
set hold_pin_setup_floor 60
set hold_pin_rounds 4

# Detailed routing
# Twelve router threads: the top's route is the longest stage of the build
# (4 h 5 min to pass 22 at eight threads, run top-20; 2 h 5 min for 14
# passes at twelve, run top-18) and runs with little else beside it. It took
# 32 to 34 GB at eight and twelve threads. Results repeat at a fixed count.
set route_threads 12
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set route_seed 42
