# Clock arrival at each register, on the tree's estimate and on a global route
#
# A diagnostic, not a check. It reads a clock-treed database, takes every scan
# flop's clock arrival at the fast corner on placement parasitics (the estimate
# that the tree was balanced on), routes the design globally as the flow does,
# and takes the arrivals again on the global route's parasitics. It writes one
# line a register (name, arrival on the estimate, on the route, difference, in
# ps) and prints how many registers moved by how much, and the worst slacks.
#
#   BUILD_DIR=build/attn_top LEVEL=attn_top [CLOCK_DELTA_LAYERS=M4-M7] \
#   [GRT_ARGS="-critical_nets_percentage 5"] [CLOCK_DELTA_OUT=file] \
#   openroad -threads 4 -no_init -exit scripts/clock_delta.tcl
#
# The database is 5_cts.odb of the build folder. CLOCK_DELTA_LAYERS replaces
# the level's clock routing layers and GRT_ARGS its global routing options.

set stage_input 5_cts.odb
source flow/scripts/load.tcl
source flow/$level/backend.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_DELTA_LAYERS)]} {
  set clock_layers $::env(CLOCK_DELTA_LAYERS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![info exists global_route_args]} {
  set global_route_args {}
}
if {[info exists ::env(GRT_ARGS)]} {
  set global_route_args $::env(GRT_ARGS)
}
set out_file $build/reports/clock_delta.txt
if {[info exists ::env(CLOCK_DELTA_OUT)]} {
  set out_file $::env(CLOCK_DELTA_OUT)
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# Latest rising arrival at a pin, at the fast corner
proc fast_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [split [$path tag]] 1] eq "fast"} {
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "clock_delta: no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui $latest]
}

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend pins [sta::find_pin "[$inst getName]/CLK"]
  }
}
if {![llength $pins]} {
  error "clock_delta: no scan flops in $build/$stage_input"
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set estimated [lmap pin $pins {fast_arrival $pin}]

pin_access
global_route -congestion_iterations 100 -verbose {*}$global_route_args
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

set rows {}
foreach pin $pins before $estimated {
  set after [fast_arrival $pin]
  lappend rows [list [get_full_name $pin] $before $after [expr {$after - $before}]]
}
set rows [lsort -real -decreasing -index 3 $rows]
set out [open $out_file w]
set bins {100 0 50 0 20 0 -1e9 0}
foreach row $rows {
  puts $out [format "%-70s %7.1f %7.1f %7.1f" {*}$row]
  foreach {limit count} $bins {
    if {[lindex $row 3] > $limit} {
      dict incr bins $limit
      break
    }
  }
}
close $out
puts [format "clock_delta: %d registers; later by over 100 ps %d, 50 to 100 ps %d, 20 to 50 ps %d, less %d" \
  [llength $rows] [dict get $bins 100] [dict get $bins 50] [dict get $bins 20] [dict get $bins -1e9]]
puts [format "clock_delta: largest %.1f ps at %s" [lindex $rows 0 3] [lindex $rows 0 0]]
puts [format "clock_delta: worst setup %.1f ps, worst hold %.1f ps on the global route" $setup $hold]
