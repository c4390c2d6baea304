# attn_tile pins

set block [ord::get_db_block]
suppress_message PPL 70

# Find the bits of each port bus, lowest first
proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend bits [list 0 $name]
    } elseif {[string first "$bus\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "port $bus is missing from $::level"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Count the edge slots
set slots 0
foreach {inner outer} $edge_buses {
  incr slots [expr {max([llength [bus_bits $block $inner]], [llength [bus_bits $block $outer]])}]
}

# Spread the pairs over the M4 tracks of the east and west edges
# Each inner pin faces its outer partner at the same height, so the top joins
# neighbouring tiles with straight wires across the channel.
set track_pitch 0.048
set track_offset 0.012
set first_track [expr {int(ceil(($edge_keepout - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($tile_height - $edge_keepout - $track_offset) / $track_pitch))}]
set step [expr {($last_track - $first_track) / $slots}]
if {$step < 2} {
  error "$slots edge pins do not fit on alternate M4 tracks"
}
set track [expr {$first_track + (($last_track - $first_track) - $step * ($slots - 1)) / 2}]
foreach {inner outer} $edge_buses {
  set inner_bits [bus_bits $block $inner]
  set outer_bits [bus_bits $block $outer]
  set width [expr {max([llength $inner_bits], [llength $outer_bits])}]
  for {set bit 0} {$bit < $width} {incr bit} {
    set y [expr {$track_offset + $track * $track_pitch}]
    if {$bit < [llength $inner_bits]} {
      place_pin -pin_name [lindex $inner_bits $bit] -layer $edge_layer -location [list $tile_width $y] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    }
    if {$bit < [llength $outer_bits]} {
      place_pin -pin_name [lindex $outer_bits $bit] -layer $edge_layer -location [list 0 $y] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    }
    incr track $step
  }
}

# Put clock, reset and test enables at the middle of the south edge
set center_track [expr {int(($tile_width / 2 - $track_offset) / $track_pitch)}]
set offset -6
foreach pin $spine_pins {
  place_pin -pin_name $pin -layer $spine_layer -location [list [expr {$track_offset + ($center_track + $offset) * $track_pitch}] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr offset 4
}

# Put each chain's ends at the foot of its stripe
set stripe [expr {($tile_width - 2 * $core_margin) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {int(($core_margin + ($chain + 0.5) * $stripe - $track_offset) / $track_pitch)}]
  foreach {pin offset} [list "scan_in\[$chain\]" -3 "scan_out\[$chain\]" 3] {
    place_pin -pin_name $pin -layer $spine_layer -location [list [expr {$track_offset + ($middle + $offset) * $track_pitch}] 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
