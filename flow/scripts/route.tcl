# Global and detailed routing

set ::clock_tree_built 1
set route_step $::env(ROUTE_STEP)

# A level that repairs its global route in a session of its own saves the
# route as 6_groute_raw.odb, and the repair step makes 6_groute.odb from it;
# for any other level the repair step does nothing.
source flow/$::env(LEVEL)/backend.tcl
set repair_session [expr {[info exists groute_repair_session] && $groute_repair_session}]
if {$route_step eq "repair" && !$repair_session} {
  puts "route: $::env(LEVEL) repairs its global route in the global step"
  exit 0
}
set stage_input [dict get {global 5_cts.odb repair 6_groute_raw.odb detailed 6_groute.odb} $route_step]
source flow/scripts/load.tcl
source flow/$level/backend.tcl
source flow/scripts/figures.tcl
set reports $build/reports
file mkdir $reports
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(GRT_ARGS)]} {
  set global_route_args $::env(GRT_ARGS)
}

# Legalise what repair changed and route the changed nets again
# Each global_route call drops the options it is not given, so the level's
# options go to the incremental end as well. Without -resistance_aware, the
# net above u_array.query_beat[174] was routed again over 188 um where its
# first route took 118, and hold at FF fell to -57.6 ps (run top-18).
proc legalise_and_reroute {args} {
  global global_route_args
  global_route -start_incremental
  detailed_placement -max_displacement {1000 400}
  global_route -end_incremental {*}$global_route_args {*}$args
}

if {$route_step eq "global"} {
  # Fix the clock tree's cells in place
  # The legaliser after each repair pass nudged clock buffers by 0.4 to 1.2 um,
  # and the incremental route then took their nets again through full gcells.
  # In run top-17 that put u_output.group_done 34 ps later at SS.
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_cell 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$term isOutputSignal]} {
        set clock_cell 1
      }
    }

    # Count the tree's dummy loads, whose outputs are left open
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input ne "NULL" && $output ne "NULL" && [$output getNet] eq "NULL" && [$input getNet] ne "NULL"
        && [[$input getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
    if {$clock_cell && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "route: $fixed clock tree cells fixed in place"

  # Reserve tracks for the detailed router where pins crowd
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Route globally and report the congestion
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $reports/6_congestion.rpt -verbose \
    {*}$global_route_args
  estimate_parasitics -global_routing
  stage_figures 6_groute_before_repair
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1

  # Repair on global-route parasitics, legalise, and reroute what moved,
  # unless the level leaves all repair to its repair step
  if {![info exists groute_global_repair] || $groute_global_repair} {
    # Slew and capacitance first, then setup and hold, each followed by
    # legalisation and an incremental route of the nets it changed.
    repair_design
    global_connect
    legalise_and_reroute
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
    global_connect
    legalise_and_reroute

    # Repair slew, capacitance and setup once more on the nets that the
    # legaliser moved and the incremental route changed. After hold repair the
    # top's global route read -321.0 ps with 140 failing endpoints, most behind
    # one 32-load buffer; this pass took it to -79.8 ps (run top-09).
    repair_design
    global_connect
    legalise_and_reroute
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    global_connect
    legalise_and_reroute -congestion_report_file $reports/6_congestion_after_repair.rpt
    check_placement -verbose
  }

  # Save the routes and guides
  estimate_parasitics -global_routing
  if {$repair_session} {
    stage_figures 6_groute_raw
    write_db $build/6_groute_raw.odb
  } else {
    stage_figures 6_groute
    write_guides $build/6_groute.guide
    write_db $build/6_groute.odb
  }
}

if {$route_step eq "repair"} {
  estimate_parasitics -global_routing
  stage_figures 6_groute_raw

  # Repair within one incremental route, on the placement estimate
  # Repair on the global route's estimate inside an incremental route stopped
  # with GRT-0228, an edge usage of 65,535 from an underflow, in its first
  # setup pass (run top-23). After the clock gates' buffers, repair_design on
  # that estimate stopped with EST-0104 (inconsistent parasitics state), and a
  # second incremental route crashed in the legaliser's update of the router.
  global_route -start_incremental

  # Delay the clock gates that the level names (useful skew)
  if {[info exists useful_skew_gates]} {
    source flow/scripts/useful_skew.tcl
    foreach {pattern count} $useful_skew_gates {
      delay_clock_gates $pattern $count $useful_skew_buffer
    }
    global_connect
  }
  estimate_parasitics -placement
  stage_figures 6_groute_skew
  repair_design

  # Move the repeaters that the legaliser piled beside the macros on to
  # their loads, ahead of the timing repairs
  if {[info exists repeater_pile_distance]} {
    source flow/scripts/repeater_piles.tcl
    move_repeater_piles $repeater_pile_distance
    estimate_parasitics -placement
  }
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  puts "route: setup repaired"
  repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
  global_connect
  detailed_placement -max_displacement {1000 400}
  global_route -end_incremental {*}$global_route_args
  estimate_parasitics -global_routing
  stage_figures 6_groute
  write_guides $build/6_groute.guide
  write_db $build/6_groute.odb
  puts "route: wrote $build/6_groute.odb"
}

if {$route_step eq "detailed"} {
  # Route in detail on more threads, with a fixed seed
  set_thread_count $route_threads
  detailed_route -output_drc $reports/7_route_drc.rpt -output_maze $build/7_route_maze.log \
    -or_seed $route_seed -drc_report_iter_step 5 -verbose 1 {*}[route_end_iteration]
  set_thread_count 4

  # Check and save
  if {![design_is_routed]} {
    error "$level has unrouted nets"
  }
  check_antennas -report_file $reports/7_route_antennas.rpt
  estimate_parasitics -global_routing
  stage_figures 7_route
  write_db $build/7_route.odb
}
