# Scan chain stitching by location

set block [ord::get_db_block]

# Follow a clock pin back through gates and buffers to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find an instance's center
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the net on an output pin, or make one
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops into clock domains
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $source [concat [center $inst] [list $inst]]
}
dict for {source flops} $domains {
  puts "scan: [llength $flops] flops on $source"
}

# Cut the core domain into chains
# A tile cuts it into upright stripes, each walked up its west half and down
# its east half. The top cuts it into bands, each walked from west to east.
set core [lsort -integer -index [expr {$chain_cut eq "stripes" ? 0 : 1}] [dict get $domains clk]]
set total [llength $core]
set segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set part [lrange $core [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  if {$chain_cut eq "stripes"} {
    set middle [lindex [lsort -integer -index 0 $part] [expr {[llength $part] / 2}] 0]
    set up {}
    set down {}
    foreach flop $part {
      if {[lindex $flop 0] < $middle} {
        lappend up $flop
      } else {
        lappend down $flop
      }
    }
    set part [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]]
  } else {
    set part [lsort -integer -index 0 $part]
  }
  lappend segments $chain [lmap flop $part {lindex $flop 2}]
}
if {[dict exists $domains ring_clk]} {
  lappend segments $ring_chain [lmap flop [lsort -integer -index 0 [dict get $domains ring_clk]] {lindex $flop 2}]
}
if {[dict size $domains] != [expr {[dict exists $domains ring_clk] ? 2 : 1}]} {
  error "scan flops on clocks [dict keys $domains]; expected clk and ring_clk only"
}

# Keep synchroniser first stages off the end of a segment
dict for {chain flops} $segments {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0 && [string match $sync_pattern [[lindex $flops $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    dict set segments $chain $flops
  }
}

# Stitch each chain from its scan_in port to its scan_out port
set scan_enable [$block findNet scan_en]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
dict for {chain flops} $segments {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set west $west_hops
  set east $east_hops
  if {$chain == $ring_chain} {
    set west {}
    set east {}
  }
  foreach tile $west {
    set pin [[$block findInst $tile] findITerm "scan_in\[$chain\]"]
    $pin disconnect
    $pin connect $net
    set net [output_net $block [[$block findInst $tile] findITerm "scan_out\[$chain\]"]]
  }
  foreach flop $flops {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net $block [$flop findITerm QN]]
  }
  foreach tile $east {
    set pin [[$block findInst $tile] findITerm "scan_in\[$chain\]"]
    $pin disconnect
    $pin connect $net
    set net [output_net $block [[$block findInst $tile] findITerm "scan_out\[$chain\]"]]
  }

  # Gate a chain that ends on a flop of its own with scan_en
  # The last flop can be a pass register without reset, whose X would then
  # reach scan_out after reset in the functional mode. A chain that ends on a
  # tile already leaves through the tile's own gate.
  if {[llength $flops] && ![llength $east]} {
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    set net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $net
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
  puts "scan: chain $chain has [llength $flops] flops of its own"
}

# Remove what the stitching left without loads
source flow/scripts/dead_logic.tcl
puts "scan: removed [remove_dead_logic $block] dead tie cells and buffers"
