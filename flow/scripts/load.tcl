# Libraries, design and constraints

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$level/settings.tcl

# Read technology and cell views, which a saved database already holds
if {$stage_input eq "netlist"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Read timing views at the slow and fast corners
# The kit's fast SIMPLE library is a later release than the slow one, and a few
# XOR and half-adder arcs differ in kind between the two.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
set corners {slow SS fast FF}
if {[info exists ::env(ATTN_CORNER)]} {
  set corners [list $::env(ATTN_CORNER) [dict get {slow SS typical TT fast FF} $::env(ATTN_CORNER)]]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz
                   OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
                   SEQ_${vt}_${tag}_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Read the design
if {$stage_input eq "netlist"} {
  read_verilog $netlist
  link_design $level
} else {
  read_db $build/$stage_input
}

# Let a stage change the netlist before the constraints are read
# OpenSTA keeps an input delay's reference pin across later changes to the
# clock pins, and then times the port from the wrong register (a port timed
# from 511.8 ps where the reference register sat at 481.2 ps, run top-09).
if {[info exists before_constraints]} {
  eval $before_constraints
}

# Join supply pins, new cells too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# Read constraints, and stop on any warning, such as a name that matches nothing
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set ::env(ATTN_MODE) $sdc_mode
utl::teeStringBegin
read_sdc constraints/$level.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+[^\n]*} $sdc_log warning]} {
  error "constraints/$level.sdc: $warning"
}

# Set wire parasitics and cells kept out of repair
source $platform/setRC.tcl

# Scale the platform's wire capacitance where the level sets a factor
# The estimate is what placement, the tree and the global route's repair time
# against, and a level's extracted wires can carry more than the platform's
# figures give.
if {[info exists wire_capacitance_scale]} {
  set rc_file [open $platform/setRC.tcl]
  set scaled 0
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $wire_capacitance_scale}]
      incr scaled
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
      set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $wire_capacitance_scale}]
      incr scaled
    }
  }
  close $rc_file

  # Stop if the platform's file no longer reads as expected
  if {$scaled != 8} {
    error "wire_capacitance_scale: $scaled of the platform's 8 signal wire settings found"
  }
  puts "load: wire capacitance scaled by $wire_capacitance_scale"
}
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */SDFL* */DFFL* */ICGx*DC* */DFFASRHQN*}]

# Repair hold, with the kit's delay cells where the level names them
# Delay cells are kept out of every other repair.
proc repair_hold {args} {
  global hold_delay_cells
  if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
  }
  repair_timing -hold {*}$args
  if {[info exists hold_delay_cells]} {
    set_dont_use [get_lib_cells $hold_delay_cells]
  }
}

# Stop the detailed router after ROUTE_END_ITER iterations, where that is set,
# and keep its violations, for a first layout of a level that does not converge
proc route_end_iteration {} {
  if {[info exists ::env(ROUTE_END_ITER)]} {
    return [list -droute_end_iter $::env(ROUTE_END_ITER)]
  }
  return {}
}

# The one instance whose name, without escapes, matches a reset stage pattern
proc reset_stage {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] reset stages match $pattern"
  }
  return [lindex $found 0]
}
