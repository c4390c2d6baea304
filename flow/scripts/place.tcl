# Placement

set stage_input 3_pdn.odb
source flow/scripts/load.tcl

# Hold a bank of registers at a given place during the global placement
# Each cell whose name matches the pattern goes, in name order, into rows of
# per_row cells from (x, y) um on, held FIRM so that the global placement
# places the rest around it; the legaliser settles them afterwards.
proc hold_bank {pattern x y per_row} {
  set block [ord::get_db_block]
  set bank {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend bank $inst
    }
  }
  set bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank]
  set site [ord::microns_to_dbu 0.054]
  set row_height [ord::microns_to_dbu 0.27]
  set x0 [expr {([ord::microns_to_dbu $x] / $site) * $site}]
  set y0 [expr {([ord::microns_to_dbu $y] / $row_height) * $row_height}]
  set column 0
  set row 0
  set cell_x $x0
  foreach inst $bank {
    $inst setLocation $cell_x [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus FIRM
    set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    incr column
    if {$column == $per_row} {
      set column 0
      incr row
      set cell_x $x0
    }
  }
  puts "place: [llength $bank] cells of $pattern held from ($x, $y) um"
  return $bank
}

# A trial can hold a bank in place (PLACE_BANK "PATTERN X Y PER_ROW")
set held_bank {}
if {[info exists ::env(PLACE_BANK)]} {
  set held_bank [hold_bank {*}$::env(PLACE_BANK)]
}

# Place globally, driven by timing
global_placement -timing_driven -routability_driven -density $place_density -skip_io
foreach inst $held_bank {
  $inst setPlacementStatus PLACED
}

# Remove the partial blockages, which only steer the global placement
# The legaliser's check fails on the well taps inside them (DPL-0033). A full
# blockage keeps the maximum density 0.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Cells placed by hand below, which a later global placement keeps in place
set hand_placed {}

# Put each tile's reset stage in the spine under its tile's clock pin
if {[info exists tile_reset_stages]} {
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu 0.054]
  foreach {stage_pattern tile} $tile_reset_stages {
    # The stage drives its tile's rst_n directly or through one inverter,
    # which goes along (the flop has only an inverted output)
    set stage [reset_stage $stage_pattern]
    set tile_reset [[$block findInst $tile] findITerm rst_n]
    set moved [list $stage]
    set stage_out [[$stage findITerm QN] getNet]
    if {[lsearch -exact [$stage_out getITerms] $tile_reset] < 0} {
      foreach term [$stage_out getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match INV* [[$inst getMaster] getName]]
            && [lsearch -exact [[[$inst findITerm Y] getNet] getITerms] $tile_reset] >= 0} {
          lappend moved $inst
        }
      }
      if {[llength $moved] != 2} {
        error "place: [$stage getName] reaches $tile/rst_n through no single inverter"
      }
    }
    lassign [[[$block findInst $tile] findITerm clk] getAvgXY] found_pin pin_x pin_y
    set x [expr {($pin_x - [[$stage getMaster] getWidth] / 2) / $site * $site}]
    foreach inst $moved {
      lappend hand_placed $inst
      $inst setLocation $x [ord::microns_to_dbu $reset_stage_y]
      puts [format "place: %s under %s at x = %.3f um" [$inst getName] $tile [ord::dbu_to_microns $x]]
    }
  }
}

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl

# Give each load of a shared constant a tie cell of its own, beside it
# Synthesis ties every constant input to one cell: at the top, one TIELO
# drove 175 loads across the die (memory data bits, tile pins and registers)
# and slewed 1.12 ns at the slow corner (run top-09, sign-off).
if {[info exists tie_separation]} {
  set tie_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && [lsearch -exact $tie_masters $master] < 0} {
      lappend tie_masters $master
    }
  }
  foreach master $tie_masters {
    set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -separation $tie_separation $library/$master/$port
  }
}

# Give each port that a constant drives a tie cell of its own, at the port
# Synthesis drives the tile's 128 constant outputs (lane 3 of key_out and
# val_out) from one TIELO, whose net joins those ports inside the tile. At
# the top, sign-off's LVS then found the nets between two tiles shorted to
# one another through the tile's wiring (run top-15r, 8 shorts of four key
# bits each), and flat timing found that net without parasitics.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach out [$inst getITerms] {
    set net [$out getNet]
    if {![$out isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      # The port that names the net keeps the cell when no cell input shares it
      if {[$port getName] eq [$net getName] && [llength [$net getITerms]] == 1} {
        continue
      }
      set port_net [odb::dbNet_create $block [$port getName]]
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "[$port getName]_tie"]
      }
      $port disconnect
      $port connect $port_net
      set tie [odb::dbInst_create $block $master "port_tie_$port_ties"]
      [$tie findITerm [[$out getMTerm] getName]] connect $port_net
      set pin [$port getBBox]
      set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend hand_placed $tie
      incr port_ties
    }
  }
}
puts "place: $port_ties ports on a constant got a tie cell of their own"

# Buffer the ports, then repair slew, capacitance and fanout
set placed_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed_before [$inst getName] 1
}
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

# Place the port buffers and repair's repeaters with the global placer,
# where the level asks
# Repair places a long net's repeaters along its Steiner tree over the
# memories, and the legaliser alone moves each to the nearest free row: on
# the top, 1,072 of 5,365 stood in the 24 um east of the west value memories
# (record top-27). The incremental global placement places the cells that it
# finds unplaced with the others held, then lets all but the fixed ones move
# to its density target; the hand-placed cells stay fixed.
if {[info exists place_spread_repeaters] && $place_spread_repeaters} {
  set new_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus NONE
      incr new_cells
    }
  }
  puts "place: $new_cells port buffers and repeaters placed again"
  foreach inst $hand_placed {
    $inst setPlacementStatus FIRM
  }
  global_placement -incremental -timing_driven -routability_driven -density $place_density -skip_io
  foreach inst $hand_placed {
    $inst setPlacementStatus PLACED
  }
}

# Legalise, letting a buffer that repair left over a macro reach the nearest row
detailed_placement -max_displacement {1000 400}

# Repair setup at the slow corner on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_last_gasp {*}$setup_repair_moves
global_connect

# Legalise again and check
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
write_db $build/4_place.odb
