# Scripted ECO on the routed database

set ::clock_tree_built 1
set stage_input 7_route.odb

# List each signal net's pins with their cells' masters and places
proc net_pins {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Delay the clocks of the registers that the level names (useful skew),
# buffer the slow clock pins and delay the early port registers, before the constraints are read, and note every
# net's pins first so that the changed nets are routed again below
set before_constraints {
  source flow/$level/backend.tcl
  source flow/scripts/useful_skew.tcl
  set before_nets [net_pins [ord::get_db_block]]

  # Open the incremental global route before the first change
  # A net made before it opens gets no guide, and the detailed router leaves
  # such a net without wires (the clock-pin buffers of run top-17).
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  set skew_buffers {}
  if {[info exists useful_skew]} {
    foreach {register count} $useful_skew {
      lappend skew_buffers {*}[delay_clock_pin $register $count $useful_skew_buffer]
    }
  }

  # Give each register that clock_slew.tcl listed a clock buffer of its own
  set slew_list [open $build/7_route_clock_slew.txt]
  foreach line [split [read -nonewline $slew_list] "\n"] {
    set register [lindex [split $line " "] 0]
    lappend skew_buffers {*}[delay_clock_pin $register 1 $clock_pin_buffer slew]
  }
  close $slew_list

  # Delay each clock pin that port_skew.tcl listed by its count of buffers
  set skew_list [open $build/7_route_port_skew.txt]
  foreach line [split [read -nonewline $skew_list] "\n"] {
    lassign [split $line " "] owner count
    lappend skew_buffers {*}[delay_clock_pin $owner $count $clock_pin_buffer port]
  }
  close $skew_list
}
source flow/scripts/load.tcl
source flow/$level/backend.tcl
source flow/scripts/figures.tcl
source flow/scripts/hold_pins.tcl
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# Remove dead drivers that an earlier stitching left on the old scan_out nets
source flow/scripts/dead_logic.tcl
set dead_cells [remove_dead_logic [ord::get_db_block]]
puts "eco: removed $dead_cells dead tie cells and buffers"

# Time both corners on the routed wires, extracted in a session of their own
# Extraction in this session would drop the router's patches, and the ECO's
# route then broke the minimum-area rules thousands of times (run tile-07).
# The placement estimate goes in first, so that repair estimates the wires
# of the nets it changes. With the SPEF alone those nets had no wire at all
# (EST-0027), and top-18's ECO stage read +10.6 ps where its own extraction
# then read -40.4 ps. The global route's estimate is not loaded in this
# session (EST-0005 on top-19c).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
set before [stage_figures 8_eco_before]

# Count what is left to mend
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_miss [expr {[dict get $before setup_slow_ps] < 0}]
set hold_miss [expr {[dict get $before hold_fast_ps] < 0 || [dict get $before hold_slow_ps] < 0}]
puts "eco: $slew_misses slew and $cap_misses capacitance violations, setup miss $setup_miss, hold miss $hold_miss"

if {$dead_cells || [llength $skew_buffers] || $slew_misses || $cap_misses || $setup_miss || $hold_miss} {
  # Hold every cell in place, so only new and resized cells move
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $skew_buffers} {
      $inst setPlacementStatus LOCKED
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  # Repair on the extracted parasitics
  # Slew keeps a margin of 5% of the limit for the nets that the stage routes
  # again: repaired to the limit, the routed tile of run tile-12 left 10 pins
  # 0.06 to 0.85 ps over 320 ps at SS (sign-off), on the fanout of an SLVT
  # OR5x1 that finish could not swap further.
  repair_design -slew_margin 5
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_hold -hold_margin $hold_margin -setup_margin $setup_margin

  # Delay the data pins that hold repair left short, one cell a round
  # repair_timing -hold takes back a buffer that lowers the design's worst
  # setup slack while that stands near its margin (RSZ-0064), and so left the
  # in_data input registers of run top-18 16.9 ps short at FF with 262 ps of
  # setup slack to spare.
  if {[info exists hold_pin_cell]} {
    for {set round 1} {$round <= $hold_pin_rounds} {incr round} {
      if {![llength [delay_hold_pins $hold_pin_cell $hold_pin_margin $hold_pin_setup_floor]]} {
        break
      }
    }
  }
  global_connect

  # Free the cells that repair resized, so the legaliser can move them
  # An upsized cell that stays locked overlaps its neighbours (run tile-07).
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [[$inst getMaster] getName] ne [dict get $masters $name]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Rip up the wires of the nets whose pins changed or moved, or of every
  # signal net with ECO_RIPUP=all, and route them again from their guides
  set ripup_all [expr {[info exists ::env(ECO_RIPUP)] && $::env(ECO_RIPUP) eq "all"}]
  set changed 0
  set ripped 0
  set after_nets [net_pins $block]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set moved [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [dict get $after_nets $name]}]
    incr changed $moved
    set wire [$net getWire]
    if {($moved || $ripup_all) && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "eco: $changed nets changed, wires of $ripped nets ripped up"
  global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt {*}$global_route_args

  # Route again, ripping up the net of any pin that lost its access point
  # The router can stop with DRT-1231 on a pin of a net that the ECO left
  # alone, whose old wires now block the access to it (run top-15).
  set_thread_count $route_threads
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/8_eco_drc.rpt -or_seed $route_seed -verbose 1 {*}[route_end_iteration]} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt == 5 || ![llength $blocked]} {
      error $message
    }
    foreach {line pin_name} $blocked {
      set wire [[[$block findITerm $pin_name] getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: ripped up the net of $pin_name, which had no access point"
    }
  }
  set_thread_count 4
  check_placement -verbose
}

# Check and save, before extraction drops the router's patches
# A failed check keeps the routed database for the diagnosis.
if {![design_is_routed -verbose]} {
  write_db $build/8_eco_unrouted.odb
  error "$level has unrouted nets after the ECO"
}
check_antennas -report_file $reports/8_eco_antennas.rpt
write_db $build/8_eco.odb

# Time the mended layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_eco.spef
}
stage_figures 8_eco
