# attn_top outline

set db [ord::get_db]
set block [ord::get_db_block]

# Measure a loaded master
proc master_size {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no view of $name is loaded"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Round up to a grid
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Measure the tile, the memories and the top's own cells
lassign [master_size $db attn_tile] tile_width tile_height
lassign [master_size $db fakeram7_64x256] ram_width ram_height
lassign [master_size $db fakeram7_128x64] store_width store_height
lassign [master_size $db fakeram7_64x21] scale_width scale_height
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# Size the memory groups and the logic column
# The top's cells fill the spine under the center, the logic column and, of
# each pin channel, the width that pin_channel_cells gives, at the target
# utilization; the rest of the channel is left to the memories' wires. The column takes the rest, less its
# memories, and is never narrower than its pins need.
# The inner column stands at the snapped width of one memory and the channel
# (place_group), so the group is that and a snapped memory.
set group_width [expr {[snap_up [expr {$ram_width + $pin_channel}] $x_grid] + [snap_up $ram_width $x_grid]}]
set spine_height [expr {$spine_top - $core_margin}]
set channel_area [expr {2 * ($pin_channel_cells - 2 * $halo_x) * 2 * $ram_height}]
set memory_area [expr {2 * ($store_width + 2 * $halo_x) * ($store_height + 2 * $halo_y) + 2 * ($scale_width + 2 * $halo_x) * ($scale_height + 2 * $halo_y)}]
set needed [expr {$cell_area / $center_utilization - $channel_area - 2 * $group_width * $spine_height + $memory_area}]
set logic_width [snap_up [expr {max($needed / ($tile_height + $spine_height), $logic_column_min)}] $x_grid]

# Lay out the row from west to east
set side_width [expr {[snap_up $tile_width $x_grid] * 4 + 3 * $tile_channel + $center_gap}]
set die_width [expr {2 * [snap_up $core_margin $x_grid] + 2 * $side_width + 2 * $group_width + $logic_width}]
set die_height [expr {$spine_top + $tile_height + $top_margin}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "outline: %.1f um2 of top cells, logic column %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $cell_area $logic_width $die_width $die_height [expr {$die_width / $die_height}]]
