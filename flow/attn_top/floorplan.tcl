# attn_top macros and pins

suppress_message PPL 70

# Find the one macro that a name pattern matches
proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Fix a macro at a place and orientation
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Round down to a grid
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Place the west tiles inward from the west edge, inner edge facing east
set x [snap_up $core_margin $x_grid]
set tile_slot [snap_up $tile_width $x_grid]
foreach tile [lreverse $west_tiles] {
  place_at [$block findInst $tile] $x $spine_top R0
  set x [expr {$x + $tile_slot + $tile_channel}]
}
set x [expr {$x - $tile_channel + $center_gap}]

# Place a memory group: outer column at the given side, pins into the channel
proc place_group {block group x_west outer_side} {
  global spine_top ram_width ram_height y_grid x_grid pin_channel
  set ping_y [expr {$spine_top + [snap_up $ram_height $y_grid]}]
  set east_x [expr {$x_west + [snap_up [expr {$ram_width + $pin_channel}] $x_grid]}]
  if {$outer_side eq "west"} {
    set columns [list [dict get $group outer] $x_west MY [dict get $group inner] $east_x R0]
  } else {
    set columns [list [dict get $group inner] $x_west MY [dict get $group outer] $east_x R0]
  }
  foreach {patterns column_x orientation} $columns {
    lassign $patterns ping pong
    place_at [find_macro $block $ping] $column_x $ping_y $orientation
    place_at [find_macro $block $pong] $column_x $spine_top $orientation
  }
}

# Place the west memory group, keys outside
place_group $block $west_group $x west
set logic_west [expr {$x + $group_width}]
set logic_east [expr {$logic_west + $logic_width}]

# Place the logic column memories, west copies facing east and east copies facing west
lassign $scale_memories scale_west scale_east
set scale_y [snap_down [expr {$spine_top + $tile_height - $scale_height - 14.0}] $y_grid]
place_at [find_macro $block $scale_west] [snap_up [expr {$logic_west + $halo_x}] $x_grid] $scale_y MY
place_at [find_macro $block $scale_east] [snap_down [expr {$logic_east - $halo_x - $scale_width}] $x_grid] $scale_y R0
lassign $store_memories store_west store_east
set store_y [snap_down [expr {$spine_top + ($tile_height - $store_height) / 2}] $y_grid]
place_at [find_macro $block $store_west] [snap_up [expr {$logic_west + $halo_x}] $x_grid] $store_y MY
place_at [find_macro $block $store_east] [snap_down [expr {$logic_east - $halo_x - $store_width}] $x_grid] $store_y R0

# Place the east memory group, keys outside
place_group $block $east_group $logic_east east
set x [expr {$logic_east + $group_width + $center_gap}]

# Place the east tiles outward, mirrored so the inner edge faces west
foreach tile $east_tiles {
  place_at [$block findInst $tile] $x $spine_top MY
  set x [expr {$x + $tile_slot + $tile_channel}]
}

# Check that every macro is placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# Find the bits of a port bus, lowest first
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
    error "port $bus is missing from attn_top"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins along an edge, centered on a point, on every step-th track
proc place_edge {block buses edge layer middle step} {
  set names {}
  foreach bus $buses {
    lappend names {*}[bus_bits $block $bus]
  }
  set pitch [expr {$layer eq "M6" ? 0.064 : 0.048}]
  set offset [expr {$layer eq "M6" ? 0.016 : 0.012}]
  set first [expr {int(round(($middle - $offset) / $pitch)) - $step * ([llength $names] - 1) / 2}]
  set die [$block getDieArea]
  foreach name $names {
    set along [expr {$offset + $first * $pitch}]
    switch $edge {
      north {set location [list $along [ord::dbu_to_microns [$die yMax]]]; set size {0.024 0.192}}
      south {set location [list $along 0]; set size {0.024 0.192}}
      west {set location [list 0 $along]; set size {0.192 0.032}}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size {0.192 0.032}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr first $step
  }
  return [list [expr {$offset + ($first - $step * [llength $names]) * $pitch}] [expr {$offset + ($first - $step) * $pitch}]]
}

# Put the stream over the logic column, and the output and clocks under it
set middle [expr {($logic_west + $logic_east) / 2}]
set north_span [place_edge $block $north_pins north $north_layer $middle $pin_step]
set south_span [place_edge $block [concat $clock_pins $south_pins] south $south_layer $middle $pin_step]

# Put the ring and scan ports on the west and east edges, halfway up
set half_height [expr {$die_height / 2}]
place_edge $block $west_pins west $edge_layer $half_height 2
place_edge $block $east_pins east $edge_layer $half_height 2

# Check that stream, output and clock pins lie in the middle third
foreach span [list $north_span $south_span] {
  lassign $span low high
  if {$low < $die_width / 3 || $high > 2 * $die_width / 3} {
    error [format "pins from %.1f to %.1f um leave the middle third of %.1f um" $low $high $die_width]
  }
}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Keep cells out of the channels between the tiles and beside the center
# The sorted edges of the tiles and the center pair up into those gaps. Beside
# the center the blockage stops at the memories' halo, where the rows that
# pass over the memory groups begin.
set edges [list [ord::microns_to_dbu [expr {$logic_west - $group_width}]] [ord::microns_to_dbu [expr {$logic_east + $group_width}]]]
foreach tile [concat $west_tiles $east_tiles] {
  set box [[$block findInst $tile] getBBox]
  lappend edges [$box xMin] [$box xMax]
}
set edges [lsort -integer $edges]
set memory_top [ord::microns_to_dbu [expr {$spine_top + [snap_up $ram_height $y_grid] + $ram_height + $halo_y}]]
set tile_top [ord::microns_to_dbu [expr {$spine_top + $tile_height}]]
set index 1
foreach {left right} [lrange $edges 1 end-1] {
  set top [expr {$index == 7 || $index == 9 ? $memory_top : $tile_top}]
  odb::dbBlockage_create $block $left [ord::microns_to_dbu $spine_top] $right $top
  incr index 2
}

# Cut the rows that cross a box, keeping the whole sites on either side
# The strips also lose their rows, so that the well taps, which ignore
# placement blockages, stay out of them (the legaliser's check otherwise
# fails on 1,761 taps in blocked rows).
proc cut_rows_across {block x_low x_high y_low y_high} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_high || [$box yMax] <= $y_low || [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set start [$box xMin]
    set end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x_low - $start) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $start $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$start + (($x_high - $start + $step - 1) / $step) * $step}]
    set east_sites [expr {($end - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}

# Keep a strip beside each memory's pin edge free for the memories' wires
# Without it the placer filled the west channel to 83% density beside the
# value memories' pins (run top-09), and 24,600 of the detailed route's
# 31,442 reported violations lay in that channel. PIN_CHANNEL_FREE sets
# another width for a trial.
set free_width $pin_channel_free
if {[info exists ::env(PIN_CHANNEL_FREE)]} {
  set free_width $::env(PIN_CHANNEL_FREE)
}

foreach group [list $west_group $east_group] {
  set ping_patterns [list [lindex [dict get $group outer] 0] [lindex [dict get $group inner] 0]]
  set boxes [lmap pattern $ping_patterns {[find_macro $block $pattern] getBBox}]
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  lassign $boxes west_box east_box
  set west_edge [expr {[ord::dbu_to_microns [$west_box xMax]] + $halo_x}]
  set east_edge [expr {[ord::dbu_to_microns [$east_box xMin]] - $halo_x}]
  foreach {left right} [list $west_edge [expr {$west_edge + $free_width}] [expr {$east_edge - $free_width}] $east_edge] {
    odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $spine_top] \
      [ord::microns_to_dbu $right] $memory_top
    cut_rows_across $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $right] \
      [ord::microns_to_dbu $spine_top] $memory_top
    puts [format "floorplan: pin channel kept free from %.3f to %.3f um" $left $right]
  }

  # Limit the density of the strips next to the free ones
  lassign $pin_channel_partial partial_width partial_density
  if {$partial_width > 0} {
    set west_inner [expr {$west_edge + $free_width}]
    set east_inner [expr {$east_edge - $free_width}]
    foreach {left right} [list $west_inner [expr {$west_inner + $partial_width}] [expr {$east_inner - $partial_width}] $east_inner] {
      set partial [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $spine_top] \
        [ord::microns_to_dbu $right] $memory_top]
      $partial setMaxDensity $partial_density
      puts [format "floorplan: pin channel held to %s%% from %.3f to %.3f um" $partial_density $left $right]
    }
  }
}
