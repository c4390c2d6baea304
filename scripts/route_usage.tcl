# Center third routing use

# Global route the placed top on its signal layers
set build build/attn_top
set database $::env(ROUTE_DATABASE)
if {![file exists $database]} {
  puts "route_usage: FAIL $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose
grt::write_segments $build/route_segments.txt

# Bound the middle third of the die
set die [$block getDieArea]
set west [expr {[$die xMin] + [$die dx] / 3}]
set east [expr {[$die xMin] + 2 * [$die dx] / 3}]
set south [$die yMin]
set north [$die yMax]
set layers {M4 M5 M6 M7}

# Measure the part of a box inside the third
proc clipped_area {box west south east north} {
  set dx [expr {min([lindex $box 2], $east) - max([lindex $box 0], $west)}]
  set dy [expr {min([lindex $box 3], $north) - max([lindex $box 1], $south)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Sum the wire length that each layer carries inside the third
set length [dict create]
foreach layer $layers {
  dict set length $layer 0.0
}
set file [open $build/route_segments.txt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\d+) (\d+) (\w+) (\d+) (\d+) (\w+)$} $line -> x1 y1 layer x2 y2 other]} {
    continue
  }
  if {$layer ne $other || $layer ni $layers} {
    continue
  }
  if {$y1 == $y2 && $y1 >= $south && $y1 <= $north} {
    set run [expr {min(max($x1, $x2), $east) - max(min($x1, $x2), $west)}]
  } elseif {$x1 == $x2 && $x1 >= $west && $x1 <= $east} {
    set run [expr {min(max($y1, $y2), $north) - max(min($y1, $y2), $south)}]
  } else {
    set run 0
  }
  if {$run > 0} {
    dict set length $layer [expr {[dict get $length $layer] + $run}]
  }
}
close $file

# Take macro obstructions and supply straps from each layer's room
set blocked [dict create]
foreach layer $layers {
  dict set blocked $layer 0.0
}
# The kit's memories and the tile's abstract obstruct whole layers.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set obstructed [lsort -unique [lmap obstruction [$master getObstructions] {[$obstruction getTechLayer] getName}]]
  set box [$inst getBBox]
  set area [clipped_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $west $south $east $north]
  foreach layer $obstructed {
    if {$layer in $layers} {
      dict set blocked $layer [expr {[dict get $blocked $layer] + $area}]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [set layer [[$wire getTechLayer] getName]] ni $layers} {
        continue
      }
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      dict set blocked $layer [expr {[dict get $blocked $layer] + [clipped_area $box $west $south $east $north]}]
    }
  }
}

# Report each layer's use as wire area over free area
set region [expr {double($east - $west) * ($north - $south)}]
set worst 0.0
foreach layer $layers {
  set pitch [[$tech findLayer $layer] getPitch]
  set free [expr {max($region - [dict get $blocked $layer], 1.0)}]
  set use [expr {100.0 * [dict get $length $layer] * $pitch / $free}]
  set worst [expr {max($worst, $use)}]
  puts [format "route_usage: %s %.1f%% of the free tracks (%.0f%% of the third blocked)" \
    $layer $use [expr {100.0 * [dict get $blocked $layer] / $region}]]
}
if {$worst >= 85.0} {
  puts [format "route_usage: FAIL %.1f%% reaches the 85%% limit" $worst]
  exit 1
}
puts [format "route_usage: passes, worst layer %.1f%%" $worst]
