# Registers whose clock pins slew too slowly

# Time the routed database at the typical corner on its extracted wires
set ::clock_tree_built 1
set stage_input $::env(ATTN_STAGE).odb
source flow/scripts/load.tcl
source flow/$level/backend.tcl
read_spef $build/$::env(ATTN_STAGE).spef

# List every register of the kit's cells whose clock pin slews over the bar
# The ECO stage puts a buffer of its own in front of each one.
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_pin_slew_bar} {
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend slow_pins [list [$register getName] [format %.1f $slew]]
  }
}
set list_file $build/$::env(ATTN_STAGE)_clock_slew.txt
set channel [open $list_file w]
foreach entry [lsort -real -decreasing -index 1 $slow_pins] {
  puts $channel [join $entry " "]
}
close $channel
puts "clock slew: [llength $slow_pins] clock pins over $clock_pin_slew_bar ps at TT, listed in $list_file"
