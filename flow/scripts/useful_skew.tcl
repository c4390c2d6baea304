# Useful skew: delay one register's clock by a chain of buffers of its own
#
# The chain takes the register's clock pin off its leaf net and feeds it from
# the same net through count buffers, placed at the register for the
# legaliser to settle. It returns the buffers' names. A single buffer also
# serves a register whose clock pin slews too slowly at the end of a long
# leaf net.
proc delay_clock_pin {name count master {prefix skew}} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock pin: no register $name"
  }
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set buffer_master [[ord::get_db] findMaster $master]
  lassign [$inst getLocation] x y
  $pin disconnect
  set buffers {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set buffer_name "${prefix}_${stage}_[string map {. _ \\ {} [ _ ] _ $ _} $name]"
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    lappend buffers $buffer_name
    $buffer setSourceType TIMING
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  puts "clock pin: $name behind $count $master"
  return $buffers
}

# Delay the clock gates whose registers all match a pattern
# Each gate that clocks at least one register of the pattern, and no other
# register, goes behind count buffers of its own, so that its whole gated
# branch arrives later. The walk passes through every cell with an output Y
# (the tree's buffers), and the tree's dummy loads, whose Y drives nothing,
# end it. It returns the buffers' names.
proc gated_registers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      lappend found [$inst getName]
    } elseif {[$output getNet] ne "NULL"} {
      lappend found {*}[gated_registers [$output getNet]]
    }
  }
  return $found
}

proc delay_clock_gates {pattern count master} {
  set buffers {}
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers [gated_registers $net]
    set matched [llength [lsearch -all $registers $pattern]]
    if {$matched == 0} {
      continue
    }
    if {$matched != [llength $registers]} {
      error "clock gate [$inst getName] clocks [expr {[llength $registers] - $matched}] registers outside $pattern"
    }
    lappend buffers {*}[delay_clock_pin [$inst getName] $count $master gate]
    incr gates
  }
  if {$gates == 0} {
    error "no clock gate clocks only $pattern"
  }
  puts "clock gates: $gates gates of $pattern behind $count $master"
  return $buffers
}
