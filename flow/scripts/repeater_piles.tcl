# Repeater piles: repair's repeaters that the legaliser stacked beside macros
#
# repair_design places the repeaters of a long net along its Steiner tree
# without regard to the memories and tiles under it, and the legaliser then
# moves each one that landed on a macro to the nearest free rows. Every net
# that crosses a memory column so gets its repeater on the column's edge, on
# the side of its loads: on top-27's global route 1,072 of the top's 5,365
# repair repeaters stood in the 24 um east of the west value memories, most
# of them BUFx16f, each below the M6 wire that crosses the memories.
# This step moves such a repeater halfway on from the edge to its loads.

# The repeaters that repair_design puts on long wires and fanout
proc is_repair_repeater {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]]
        && [regexp {^(wire|fanout|load_slew)[0-9]+$} [$inst getName]]}
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Where a segment from (x0, y0) to (x1, y1) lies inside a box, as an
# interval of its parameter, or {} when it misses the box
proc segment_in_box {x0 y0 x1 y1 box} {
  set low 0.0
  set high 1.0
  foreach {start end box_low box_high} [list $x0 $x1 [$box xMin] [$box xMax] $y0 $y1 [$box yMin] [$box yMax]] {
    set step [expr {$end - $start}]
    if {abs($step) < 1e-9} {
      if {$start < $box_low || $start > $box_high} {
        return {}
      }
      continue
    }
    set t0 [expr {($box_low - $start) / $step}]
    set t1 [expr {($box_high - $start) / $step}]
    if {$t0 > $t1} {
      lassign [list $t1 $t0] t0 t1
    }
    set low [expr {max($low, $t0)}]
    set high [expr {min($high, $t1)}]
  }
  if {$low > $high} {
    return {}
  }
  return [list $low $high]
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Move each repair repeater that stands within distance um (Manhattan) of the
# point where its net's line from driver to loads leaves the last macro it
# crosses, to the middle between that point and its loads' center. Returns
# the number moved; the legaliser places them afterwards.
proc move_repeater_piles {distance} {
  set block [ord::get_db_block]
  set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set moved 0
  set checked 0
  foreach inst [$block getInsts] {
    if {![is_repair_repeater $inst] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
      continue
    }
    incr checked

    # The driver's place, and the center of the loads
    set driver {}
    foreach term [$in_net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [box_center [[$term getInst] getBBox]]
      }
    }
    foreach bterm [$in_net getBTerms] {
      set driver [box_center [$bterm getBBox]]
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach term [$out_net getITerms] {
      if {[$term isInputSignal]} {
        lassign [box_center [[$term getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    foreach bterm [$out_net getBTerms] {
      lassign [box_center [$bterm getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    if {$driver eq {} || $loads == 0} {
      continue
    }
    lassign $driver x0 y0
    set x1 [expr {$sum_x / $loads}]
    set y1 [expr {$sum_y / $loads}]
    if {[inside_any $x1 $y1 $boxes]} {
      continue
    }

    # The point where the line leaves the last macro before the loads
    set exit -1.0
    foreach box $boxes {
      set span [segment_in_box $x0 $y0 $x1 $y1 $box]
      if {$span ne {} && [lindex $span 1] < 1.0} {
        set exit [expr {max($exit, [lindex $span 1])}]
      }
    }
    if {$exit < 0.0} {
      continue
    }
    set exit_x [expr {$x0 + $exit * ($x1 - $x0)}]
    set exit_y [expr {$y0 + $exit * ($y1 - $y0)}]
    lassign [box_center [$inst getBBox]] x y
    if {abs($x - $exit_x) + abs($y - $exit_y) > $limit} {
      continue
    }

    # Halfway from there to the loads
    set target_x [expr {($exit_x + $x1) / 2.0}]
    set target_y [expr {($exit_y + $y1) / 2.0}]
    if {[inside_any $target_x $target_y $boxes]} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($target_x - [$master getWidth] / 2.0)}] \
      [expr {round($target_y - [$master getHeight] / 2.0)}]
    incr moved
  }
  puts "repeater piles: $moved of $checked repair repeaters moved on from a macro's edge"
  return $moved
}
