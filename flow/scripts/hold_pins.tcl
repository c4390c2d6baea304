# Hold delay cells at data pins

# Put one delay cell in front of each data pin that still misses hold by up
# to the margin, where the pin's setup slack exceeds the given floor, and
# return the new cells' names. The cell goes at the register, for the
# legaliser to settle.
proc delay_hold_pins {cell hold_margin setup_floor} {
  set block [ord::get_db_block]
  set inserted {}
  set skipped 0
  set path_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max [expr {$hold_margin - 0.001}]]
  set pins {}
  foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $pins $name]} {
      continue
    }
    dict set pins $name $pin
  }
  unset_dont_use [get_lib_cells */$cell]
  dict for {name pin} $pins {
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $setup_floor} {
      incr skipped
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_pin -net_name hold_pin_net \
                  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    lappend inserted [get_full_name $buffer]
  }
  set_dont_use [get_lib_cells */$cell]
  puts "hold pins: [llength $inserted] delay cells ($cell) inserted, $skipped pins short of hold left for want of setup slack"
  return $inserted
}
