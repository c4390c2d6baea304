# Clock tree

set stage_input 4_place.odb
source flow/scripts/load.tcl
source flow/$level/backend.tcl
source flow/scripts/figures.tcl

# Estimate clock wires on M5, where the trunks run
# The platform's clock estimate of 51 ohm/um is for M2 and M3, and nearly
# triples the tree's insertion delay.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the memories' and tiles' clock pins off the clock net
# The tree builder puts memories, tiles and clock gates on one macro tree and
# then delays every register by the tiles' pin latency plus their Liberty
# insertion. The memories join the register tree once it is built, and the
# tiles get a trunk of their own.
set block [ord::get_db_block]
set detached {}
foreach {master_pattern pin} $detached_clock_pins {
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm $pin]
      lappend detached $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
set tile_pins {}
if {[info exists tile_clock_pins]} {
  foreach {master_pattern pin} $tile_clock_pins {
    foreach inst [$block getInsts] {
      if {[string match $master_pattern [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm $pin]
        lappend tile_pins $iterm
        $iterm disconnect
      }
    }
  }
}
puts "cts: [expr {[llength $detached] / 2}] memory and [llength $tile_pins] tile clock pins taken off the tree"

# Take each tile's reset stage off the tree too, to hang it on its tile's branch
# On the register tree the stages under the far tiles came last, 491 ps
# against 227 ps at their tile's pin, and the far tile's reset missed its
# quarter period by 38 ps (run top-08).
set reset_stages {}
if {[info exists tile_reset_stages]} {
  foreach {stage_pattern tile} $tile_reset_stages {
    set iterm [[reset_stage $stage_pattern] findITerm CLK]
    $iterm disconnect
    lappend reset_stages $iterm $tile
  }
  puts "cts: [expr {[llength $reset_stages] / 2}] reset stages taken off the tree"
}

# Build the tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
global_connect

# Hang each memory clock pin on a buffer of its own beside the nearest register leaf
# Hung on the leaf itself, a memory's 25 fF pin slowed that leaf's registers
# by 30 to 45 ps. The new buffer copies the leaf's and shares its input.
# Walk up through every buffer: the delay chains can exceed 30 stages, and the
# clock net repair adds wire buffers of other masters.
proc tree_root {net} {
  for {set depth 0} {$depth < 512} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set clock_tree_masters [concat $clock_buffers $clock_root_buffer]
foreach {iterm root} $detached {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_tree_masters} {
      continue
    }
    # Skip the tree builder's dummy loads, whose outputs drive nothing
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set leaf 0
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf || [tree_root $net] ne $root} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    error "no register leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set name "clkbuf_memory_[[$iterm getInst] getName]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setSourceType TIMING
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s beside %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] [ord::dbu_to_microns $best]]
}

# Feed the tiles from a trunk of their own at the clock port
# Repeaters run from a root buffer at the port to the middle of each group of
# tiles, a buffer there feeds one between each pair, and that one drives the
# pair's two pins. Every tile pin so sits behind the same buffers and nearly
# the same wire.
set tile_clock_count 0
proc trunk_buffer {master x y input} {
  set block [ord::get_db_block]
  set name "tile_clock_[incr ::tile_clock_count]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setSourceType TIMING
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}
if {[llength $tile_pins]} {
  set port_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set trunk_root [trunk_buffer $tile_trunk_buffer $root_x $tile_trunk_y $port_net]
  set groups {}
  foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    dict lappend groups [expr {$x < $root_x ? "west" : "east"}] [list $iterm $x]
  }
  set longest 0.0
  dict for {side pins} $groups {
    set xs [lmap pin $pins {lindex $pin 1}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set longest [expr {max($longest, abs($middle - $root_x))}]
  }
  set stages [expr {max(1, int(ceil($longest / $tile_trunk_step)))}]
  dict for {side pins} $groups {
    set pins [lsort -real -index 1 $pins]
    set xs [lmap pin $pins {lindex $pin 1}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set net $trunk_root
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set net [trunk_buffer $tile_trunk_buffer [expr {$root_x + ($middle - $root_x) * $stage / double($stages)}] $tile_trunk_y $net]
    }
    foreach {first second} $pins {
      set pair [trunk_buffer $tile_branch_buffer [expr {([lindex $first 1] + [lindex $second 1]) / 2}] $tile_trunk_y $net]
      [lindex $first 0] connect $pair
      [lindex $second 0] connect $pair
    }
  }
  puts "cts: tile trunk of $stages repeaters a side from x = $root_x um"

  # Clock each reset stage from the branch of its own tile
  foreach {iterm tile} $reset_stages {
    set branch [[[$block findInst $tile] findITerm clk] getNet]
    $iterm connect $branch
  }
}

# Move each buffer that feeds only leaf buffers to the middle of its loads
# The tree builder leaves such a buffer at its branch point, which on top-18's
# tree stood up to 96 um from its loads in the pin channels. The in_data
# registers behind one came 52 to 62 ps after the mean clock arrival on the
# routed wires, beyond the 47.05 ps port skew limit. A leaf buffer drives no
# tree buffer but the tree builder's dummy loads, whose outputs are open.
# The dummy loads move with their buffer and count neither as its loads nor
# for its middle. On top-24's tree one was left 81 um behind its moved
# buffer, and branches with one were not moved at all, so their leaves came
# 110 to 230 ps after the branch buffer against 40 to 70 ps elsewhere (SS,
# placement estimate); with both moved, 60 to 75 ps at most (trial top-25).
proc dummy_load {inst} {
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  return [expr {$output ne "NULL" && $input ne "NULL" && [$output getNet] eq "NULL" && [$input getNet] ne "NULL"}]
}
if {[info exists clock_branch_offset]} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_tree_masters || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    set dummies {}
    foreach term [[$output getNet] getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      if {[dummy_load [$term getInst]]} {
        lappend dummies [$term getInst]
      } else {
        lappend loads $term
      }
    }
    set leaf_loads 0
    set sum_x 0.0
    set sum_y 0.0
    foreach term $loads {
      set load [$term getInst]
      if {[[$load getMaster] getName] in $clock_tree_masters} {
        set leaf 1
        set load_net [[$load findITerm Y] getNet]
        if {$load_net ne "NULL"} {
          foreach sink [$load_net getITerms] {
            set sink_inst [$sink getInst]
            if {![$sink isOutputSignal] && [[$sink_inst getMaster] getName] in $clock_tree_masters
                && [[$sink_inst findITerm Y] getNet] ne "NULL"} {
              set leaf 0
            }
          }
        }
        incr leaf_loads $leaf
      }
      lassign [$term getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [$output getAvgXY] found x y
    if {[llength $loads] >= 2 && $leaf_loads == [llength $loads]} {
      set center_x [expr {round($sum_x / [llength $loads])}]
      set center_y [expr {round($sum_y / [llength $loads])}]
      set offset [ord::dbu_to_microns [expr {abs($center_x - $x) + abs($center_y - $y)}]]
      if {$offset > $clock_branch_offset} {
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {$left + $center_x - $x}] [expr {$bottom + $center_y - $y}]
        set x $center_x
        set y $center_y
        incr moved
        puts [format "cts: %s moved %.1f um to the middle of its %d leaf buffers" [$inst getName] $offset [llength $loads]]
      }
    }

    # Keep the dummy loads beside their buffer
    foreach dummy $dummies {
      lassign [[$dummy findITerm A] getAvgXY] found dummy_x dummy_y
      set distance [ord::dbu_to_microns [expr {abs($dummy_x - $x) + abs($dummy_y - $y)}]]
      if {$distance > $clock_branch_offset} {
        lassign [$dummy getLocation] left bottom
        $dummy setLocation [expr {$left + $x - $dummy_x}] [expr {$bottom + $y - $dummy_y}]
        puts [format "cts: dummy load %s moved %.1f um to %s" [$dummy getName] $distance [$inst getName]]
      }
    }
  }
  puts "cts: $moved branch buffers moved"
}

# Legalise the new buffers
estimate_parasitics -placement
detailed_placement

# Pull the branches of late port registers up the tree
# Sign-off holds each register on a port path within 5% of the period of the
# mean clock arrival at each corner. On top-25's tree every port register
# over 40 ps late (SS, placement estimate) hung below one level-3 buffer,
# whose subtree the tree builder had run back and forth across the west pin
# channel; its branch buffers came 40 to 110 ps after the others. A branch
# buffer that feeds late port registers is fed instead from the net above
# its parent, one branch at a time, latest first, and kept there only if
# its latest port register then comes at least port_branch_gain earlier
# and none of its port registers falls below the mean by more than
# port_skew_bar. The port registers are those of the ECO stage's port skew
# step (port_skew.tcl).
proc port_branch_registers {inputs outputs} {
  set registers {}
  foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
                       [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]] {
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_* $master] && ![string match ICG* $master]} {
      lappend registers [[sta::sta_to_db_inst $cell] getName]
    }
  }
  return [lsort -unique $registers]
}
proc port_branch_arrivals {clock registers} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set corner [lsearch -inline [dict keys $means] slow]
  set mean [sta::time_sta_ui [dict get $means $corner]]
  set arrivals [dict create]
  dict for {pin corners} $latencies {
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {$inst in $registers} {
      dict set arrivals $inst [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return [list $mean $arrivals]
}
# The buffer two levels above a register: the driver of its leaf's input
proc port_branch_of {register} {
  set block [ord::get_db_block]
  set leaf [[[[$block findInst $register] findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL" || [[$leaf getInst] findITerm A] eq "NULL"} {
    return ""
  }
  set branch [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
  if {$branch eq "NULL" || [[$branch getInst] findITerm A] eq "NULL"} {
    return ""
  }
  return [$branch getInst]
}
if {[info exists port_branch_gain]} {
  set registers [port_branch_registers $port_skew_inputs $port_skew_outputs]
  set tried {}
  set pulled 0
  estimate_parasitics -placement
  lassign [port_branch_arrivals [lindex $port_skew_clocks 0] $registers] mean arrivals
  while {1} {
    # The latest port register whose branch has not been tried
    set worst ""
    set worst_arrival [expr {$mean + $port_skew_bar}]
    dict for {register arrival} $arrivals {
      set branch [port_branch_of $register]
      if {$branch ne "" && $arrival > $worst_arrival && [$branch getName] ni $tried} {
        set worst $branch
        set worst_arrival $arrival
      }
    }
    if {$worst eq ""} {
      break
    }
    lappend tried [$worst getName]
    set parent [[[$worst findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL" || [[$parent getInst] findITerm A] eq "NULL"
        || [[[$parent getInst] getMaster] getName] ni $clock_tree_masters} {
      continue
    }
    set own_net [[$worst findITerm A] getNet]
    set upper_net [[[$parent getInst] findITerm A] getNet]
    set below {}
    dict for {register arrival} $arrivals {
      if {[port_branch_of $register] eq $worst} {
        lappend below $register
      }
    }
    [$worst findITerm A] disconnect
    [$worst findITerm A] connect $upper_net
    estimate_parasitics -placement
    lassign [port_branch_arrivals [lindex $port_skew_clocks 0] $registers] new_mean new_arrivals
    set latest -1e9
    set earliest 1e9
    foreach register $below {
      set latest [expr {max($latest, [dict get $new_arrivals $register])}]
      set earliest [expr {min($earliest, [dict get $new_arrivals $register])}]
    }
    if {$latest <= $worst_arrival - $port_branch_gain && $earliest >= $new_mean - $port_skew_bar} {
      puts [format "cts: %s fed from %s: its latest port register %.1f ps against %.1f, mean %.1f ps" \
        [$worst getName] [$upper_net getName] $latest $worst_arrival $new_mean]
      set mean $new_mean
      set arrivals $new_arrivals
      incr pulled
    } else {
      [$worst findITerm A] disconnect
      [$worst findITerm A] connect $own_net
      estimate_parasitics -placement
      puts [format "cts: %s kept on %s: fed from %s its port registers came %.1f to %.1f ps against %.1f, mean %.1f ps" \
        [$worst getName] [$own_net getName] [$upper_net getName] $earliest $latest $worst_arrival $new_mean]
    }
  }
  set late 0
  dict for {register arrival} $arrivals {
    if {$arrival > $mean + $port_skew_bar} {
      incr late
    }
  }
  puts "cts: $pulled branches pulled up; $late port registers over $port_skew_bar ps after the mean of $mean ps"
}

# Align the tiles' registers with the top's
# Delay buffers go ahead of whichever side is early: ahead of the trunk when
# the tile pins plus the tiles' own clock insertion come before the top's
# registers' mean latency, else ahead of the rest of the tree. The insertion is
# the middle of the tile's Liberty clock tree paths at the slow corner.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [split [$path tag]] 1] eq $corner && [string match {*^ (clock prop)*} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}
if {[llength $tile_pins]} {
  set tile_lib [lsearch -inline [dict get $macro_libs slow] *attn_tile*]
  set file [open $tile_lib]
  set text [read $file]
  close $file
  set insertion {}
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  foreach type {min max} {
    if {![regexp $type$pattern $text -> value]} {
      error "$tile_lib: no ${type}_clock_tree_path on the clock pin"
    }
    lappend insertion $value
  }
  set tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
  set ::clock_tree_built 1
  sta::worst_slack_cmd max
  set register_latency [mean_clock_arrival clk slow]
  set tile_latency 0.0
  foreach iterm $tile_pins {
    set tile_latency [expr {$tile_latency + [clock_arrival [sta::find_pin "[[$iterm getInst] getName]/clk"] slow] / [llength $tile_pins]}]
  }
  set shortfall [expr {$register_latency - $tile_insertion - $tile_latency}]
  set count [expr {int(round(abs($shortfall) / $delay_buffer_ps))}]
  puts [format "cts: registers at %.1f ps, tile pins at %.1f ps plus %.1f, %d delay buffers" \
    $register_latency $tile_latency $tile_insertion $count]
  if {$count > 0} {
    set trunk_input [[[$trunk_root getFirstOutput] getInst] findITerm A]
    set loads [list $trunk_input]
    if {$shortfall < 0} {
      set loads {}
      foreach term [$port_net getITerms] {
        if {[$term isInputSignal] && $term ne $trunk_input} {
          lappend loads $term
        }
      }
    }
    set net $port_net
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [trunk_buffer $tile_trunk_buffer $root_x $tile_trunk_y $net]
    }
    foreach term $loads {
      $term disconnect
      $term connect $net
    }
    estimate_parasitics -placement
    detailed_placement
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Read the constraints again against the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
stage_figures 5_cts_before_repair

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
global_connect

# Legalise and save
# Hold buffers crowd the densest parts of the top's logic column, so cells
# may move further than the legaliser's default.
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
stage_figures 5_cts
write_db $build/5_cts.odb
