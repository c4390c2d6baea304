# Flat timing of the whole block

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "flat_timing: FAIL $message"
}

proc stop {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Choose the mode, the corner and the inputs
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set source [setting FLAT_SOURCE signoff]
if {$mode ni {func shift} || $corner ni {slow fast} || $source ni {signoff flow placed}} {
  stop "set FLAT_MODE to func or shift, FLAT_CORNER to slow or fast, and FLAT_SOURCE to signoff, flow or placed"
}
set tag [dict get {slow SS fast FF} $corner]
set reports [setting FLAT_REPORTS build/flat_timing/${mode}_$corner]
file mkdir $reports
puts "flat_timing: mode $mode, $corner corner, $source inputs, reports in $reports"

# The placed netlists have no clock tree and no parasitics. They serve only to
# develop this script, and their result is never a sign-off result.
set development [expr {$source eq "placed"}]
switch $source {
  signoff {
    set netlists [list build/signoff/attn_tile/layout/final.v build/signoff/attn_top/layout/final.v]
    set spefs [list build/signoff/attn_tile/parasitics/$tag.spef build/signoff/attn_top/parasitics/$tag.spef]
  }
  flow {
    set netlists [list build/attn_tile/6_final.v build/attn_top/6_final.v]
    set spefs [list build/attn_tile/attn_tile_$corner.spef build/attn_top/attn_top_$corner.spef]
  }
  placed {
    set netlists [list {} {}]
    set spefs {}
  }
}
lassign $netlists tile_netlist top_netlist
set tile_netlist [setting FLAT_TILE_NETLIST $tile_netlist]
set top_netlist [setting FLAT_TOP_NETLIST $top_netlist]
set inputs [list $tile_netlist $top_netlist]
if {!$development} {
  lassign $spefs tile_spef top_spef
  set tile_spef [setting FLAT_TILE_SPEF $tile_spef]
  set top_spef [setting FLAT_TOP_SPEF $top_spef]
  lappend inputs $tile_spef $top_spef
}
foreach file $inputs {
  if {$file eq "" || ![file exists $file]} {
    stop "input [expr {$file eq "" ? "not named" : "$file does not exist"}]"
  }
  puts "flat_timing: input $file"
}

# Read the kit's cells at this corner, and the memories' one view
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }

  # Drop the enable condition from the clock gates' clock arcs
  # OpenSTA passes no rising edge through an ICG whose ENA or SE is held high, so
  # with test_mode at 1 every register behind a gate would go untimed in shift.
  set file [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  set text [read $file]
  close $file
  set dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {!$dropped} {
    stop "no clock gate arc condition found in the $vt sequential library"
  }
  set file [open $reports/SEQ_${vt}_$tag.lib w]
  puts -nonewline $file $text
  close $file
  read_liberty $reports/SEQ_${vt}_$tag.lib
}
foreach ram {fakeram7_64x256 fakeram7_64x21 fakeram7_128x64} {
  read_liberty $lib_dir/$ram.lib
}

# Link the top with its tiles
read_verilog $tile_netlist
read_verilog $top_netlist
link_design attn_top
set tiles [lsort [lmap tile [get_cells * -filter "ref_name == attn_tile"] {get_full_name $tile}]]
set expected {u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3 u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3}
if {$tiles ne $expected} {
  fail "tile instances linked: [join $tiles {, }], expected [join $expected {, }]"
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no timing view: [join [lrange $unlinked 0 7] {, }]"
}
puts "flat_timing: linked [llength [sta::network_leaf_instances]] cells and macros, [llength $tiles] tiles"

# Read the top's parasitics, then each tile's under its instance path
# The top goes first, because read_spef at the top level replaces the whole
# network of a net that crosses into a tile, and a tile's SPEF then adds its
# side of that net to the same network.
proc read_parasitics {} {
  set warnings {}
  sta::redirect_string_begin
  set error [catch {
    read_spef $::top_spef
    foreach tile $::tiles {
      read_spef -path $tile $::tile_spef
    }
  } message]
  set log [sta::redirect_string_end]
  if {$error} {
    stop "read_spef: $message"
  }
  foreach line [split $log \n] {
    if {[string match Warning* $line]} {
      lappend warnings $line
    }
  }
  return $warnings
}

# Count the drivers whose loads are not all reached by the parasitics
# A driver with no load has no net in the SPEF and is left out.
proc is_tie_output {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  set cell [[$pin instance] cell]
  return [expr {[string match TIEHI* [$cell name]] || [string match TIELO* [$cell name]]}]
}

proc driver_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $connected finish
  return $loads
}

if {!$development} {
  puts "flat_timing: reading parasitics"
  set spef_warnings [read_parasitics]
  foreach warning $spef_warnings {
    puts "flat_timing: $warning"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open $reports/annotation.rpt w]
  puts $file $annotation
  close $file
  set unannotated {}
  set ties {}
  set partial {}
  set section none
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section none_at_all
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
      if {$section eq "none_at_all" && [driver_loads $driver] > 0} {
        # A tie cell has no input, so no path starts at it or passes it, and
        # its net's parasitics change no timing. Six tiles' ties of a
        # constant output bit (val_out[192]) read no parasitics across the
        # tile's edge (run top-09).
        if {[is_tie_output $driver]} {
          lappend ties $driver
        } else {
          lappend unannotated $driver
        }
      } elseif {$section eq "partial"} {
        lappend partial $driver
      }
    }
  }
  set missing [expr {[llength $spef_warnings] + [llength $unannotated] + [llength $partial]}]
  set allowed [setting FLAT_UNANNOTATED_LIMIT 0]
  puts "flat_timing: [llength $spef_warnings] SPEF warnings, [llength $unannotated] loaded drivers without\
    parasitics, [llength $partial] with loads outside their parasitics (at most $allowed in all);\
    [llength $ties] tie cells without parasitics, not counted: [join [lrange $ties 0 3] {, }]"
  if {$missing > $allowed} {
    fail "$missing unannotated drivers and SPEF warnings, at most $allowed: [join [lrange [concat $unannotated $partial] 0 7] {, }]"
  }
}

# Read the constraints of this mode
if {!$development} {
  set ::clock_tree_built 1
}
set ::env(ATTN_MODE) $mode
sta::redirect_string_begin
set error [catch {read_sdc constraints/attn_top.sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$error} {
  stop "constraints/attn_top.sdc: $message"
}
set sdc_warnings [regexp -all -line {^Warning} $log]
if {$sdc_warnings} {
  fail "constraints/attn_top.sdc gave $sdc_warnings warnings"
}
if {!$development} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, since a load set after them is timed wrongly
if {!$development} {
  read_parasitics
}

# Check the constraints cover every endpoint
puts "flat_timing: timing the design"
check_setup -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set unchecked [regexp -all -line -inline {^Warning.*$} [read $file]]
close $file
foreach warning $unchecked {
  fail "check_setup: $warning ($reports/check_setup.rpt)"
}

# Report the worst setup and hold paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Report the worst paths that cross a tile boundary
set boundary [get_pins -of_objects [get_cells $tiles]]
report_checks -path_delay max -through $boundary -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/boundary_hold.rpt
set figures [open $reports/figures.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "source $source"
puts $figures [format "setup_ps %.1f" $setup]
puts $figures [format "hold_ps %.1f" $hold]
puts $figures [format "tns_ps %.1f" $tns]
foreach tile $tiles {
  foreach {side name} {max setup min hold} {
    set path [find_timing_paths -path_delay $side -through [get_pins $tile/*]]
    set slack [expr {[llength $path] ? [format %.1f [sta::time_sta_ui [[lindex $path 0] slack]]] : "none"}]
    puts $figures "${tile}_${name}_ps $slack"
    puts "flat_timing: $tile boundary worst $name slack $slack ps"
  }
}
close $figures
puts [format "flat_timing: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" $setup $tns $hold]

# Judge the slack
if {$setup < 0} {
  fail [format "setup slack %.1f ps in $mode at the $corner corner ($reports/setup.rpt)" $setup]
}
if {$hold < 0} {
  fail [format "hold slack %.1f ps in $mode at the $corner corner ($reports/hold.rpt)" $hold]
}
if {$development} {
  puts "flat_timing: placed netlists with ideal clocks and no parasitics, not a sign-off result"
}
if {[llength $failures]} {
  puts "flat_timing: FAIL $mode $corner, [llength $failures] checks failed"
  exit 1
}
puts "flat_timing: PASS $mode $corner"
