# attn_tile outline

# Sum the cell area after the scan swap
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Widen the core to the target utilization
set core_height [expr {$tile_height - 2 * $core_margin}]
set steps [expr {int(ceil($cell_area / $utilization / $core_height / $width_step))}]
set core_width [expr {$steps * $width_step}]
set tile_width [expr {$core_width + 2 * $core_margin}]
set die_area [list 0 0 $tile_width $tile_height]
set core_area [list $core_margin $core_margin [expr {$tile_width - $core_margin}] [expr {$tile_height - $core_margin}]]
puts [format "outline: %.1f um2 of cells, tile %.3f x %.3f um" $cell_area $tile_width $tile_height]
