# Placed design checks and report

set stage_input 4_place.odb
set sdc_mode func
source flow/scripts/load.tcl
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set failures {}

# Check that every endpoint is constrained
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
set unconstrained [utl::teeStringEnd]
if {[string trim $unconstrained] ne ""} {
  lappend failures "check_setup is not clean"
}

# Check that placement is legal and macros lie inside the core
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] is not fixed inside the die"
  }
}

# Check that every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ($type eq "POWER" && [$net getName] ne "VDD") || ($type eq "GROUND" && [$net getName] ne "VSS")} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# Report setup at the slow corner and hold at the fast one
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# Count cells, area and threshold flavours
set cells 0
set slvt 0
set area 0.0
set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set occupied [expr {$occupied + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set figures [dict create \
  wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  cells $cells \
  cell_area_um2 [format %.1f [expr {$area / [ord::microns_to_dbu 1] ** 2}]] \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
  utilization_pct [format %.1f [expr {100.0 * $occupied / [[$block getCoreArea] area]}]]]
set out [open $reports/4_place_figures.txt w]
dict for {name value} $figures {
  puts $out "$name $value"
  puts "report: $name $value"
}
close $out

# Fail on any broken check
foreach failure $failures {
  puts "report: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "report: placed $level passes its checks"
