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
