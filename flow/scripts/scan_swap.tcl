# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set test_mode [$block findNet test_mode]
if {$scan_enable eq "NULL" || $test_mode eq "NULL"} {
  error "scan_en and test_mode must be ports of $level"
}

# Replace each flop by the scan flop of the same drive and Vt
# ASAP7's scan flop SDFHx* has the same QN output as DFFHQNx*, so the
# functional logic is unchanged. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Hold clock gates open in test mode
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $test_mode
    incr gates
  }
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan equivalent"
  }
}
puts "scan: $swapped flops swapped, $gates clock gates held open by test_mode"
