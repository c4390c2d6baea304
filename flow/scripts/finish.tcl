# Fill, final checks and final files

set ::clock_tree_built 1
# FINISH_FROM=7_route finishes the routed database without the ECO stage,
# reading its own extraction (7_route.spef)
set finish_from 8_eco
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
}
set stage_input $finish_from.odb
source flow/scripts/load.tcl
source flow/$level/backend.tcl
source flow/scripts/figures.tcl
set reports $build/reports

# Swap the drivers of the last slew violators to their SLVT twins
# A twin differs from its cell only in the threshold implant, so no wire moves
# and the route stays as the router left it. The ECO's repair left 17 pins up
# to 33 ps over the limit after its reroute (run tile-08).
foreach corner {slow fast} {
  read_spef -corner $corner $build/$finish_from.spef
}
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set swapped {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst getName] ni $swapped} {
    $inst swapMaster $twin
    lappend swapped [$inst getName]
  }
}
puts "finish: [llength $swapped] drivers of slew violators swapped to SLVT: $swapped"
puts "finish: [sta::max_slew_violation_count] slew violations left on the ECO's parasitics"

# Fill every free site of the rows
# Only plain fillers go in after routing, because the decaps' own metal can
# break spacing to the wires that are already drawn. The placer matches each
# gap's threshold implant, so every flavour's fillers are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Check the supplies and the routing
foreach net {VDD VSS} {
  check_power_grid -net $net
}
if {![design_is_routed]} {
  error "$level has unrouted nets"
}
check_antennas -report_file $reports/9_final_antennas.rpt

# Rename each net that carries a port's name but not the port
# The stitcher moves a scan_out port onto its chain's last net; where
# synthesis had tied the port to a constant shared with other loads, that
# constant net kept the name scan_out[0], and the written netlist then joined
# it to the port: a tie cell and the chain drove one net (run top-09).
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set old_name [$net getName]
    $net rename "${old_name}_moved"
    puts "finish: net $old_name renamed [$net getName], since port $old_name is on [[$port getNet] getName]"
  }
}

# Save the database, DEF and netlist before extraction
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# Time the final layout at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
stage_figures 9_final
