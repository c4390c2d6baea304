# Timing model check

set tolerance 1.0
set failures 0

proc stop {message} {
  puts "timing_model: FAIL $message"
  exit 1
}

# Find the layout, its parasitics and its model
set level $::env(LEVEL)
set corner $::env(ATTN_CORNER)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set model $build/${level}_$corner.lib
set parasitics $build/${level}_$corner.spef
foreach file [list $build/6_final.odb $parasitics $model] {
  if {![file exists $file]} {
    stop "$file does not exist"
  }
}
puts "timing_model: $level at the $corner corner, $model against $build/6_final.odb"

# Ports compared at each level
set compared {
  attn_tile {outputs {ctl_out[0] prob_out[0]} input ctl_in[0]}
  attn_top  {outputs {out_valid in_credit} input in_valid}
}
set outputs [dict get $compared $level outputs]
set input [dict get $compared $level input]

# Read the final layout with the constraints of the timing models
# The tree counts as not built here, so the port delays have no reference pin
# and can be removed, and the clocks are propagated below instead.
set stage_input 6_final.odb
set sdc_mode views
source flow/scripts/load.tcl

# Time the layout as write_timing_model does
# The model leaves out port delays, external loads, derates and uncertainty,
# and its inputs switch ideally, which the views mode already gives.
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
set_output_delay 0 -clock clk [get_ports $outputs]
set_input_delay 0 -clock clk [get_ports $input]
read_spef $parasitics
set period [get_property [get_clocks clk] period]

# Read the model
set file [open $model]
set liberty [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $liberty] || ![regexp {capacitive_load_unit\s*\(1,fF\)} $liberty]} {
  stop "$model is not in ps and fF"
}

# Return the body of the group whose header starts at index start
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set i $open} {$i >= 0 && $i < [string length $text]} {incr i} {
    set character [string index $text $i]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [string range $text [expr {$open + 1}] [expr {$i - 1}]]
      }
    }
  }
  stop "$::model: group at character $start does not close"
}

# Return a pin's capacitance and its timing group of one type towards clk
proc model_arc {port type} {
  set start [string first "pin(\"$port\")" $::liberty]
  if {$start < 0} {
    stop "$::model: no pin $port"
  }
  set pin [group_body $::liberty $start]
  if {![regexp {capacitance\s*:\s*([-0-9.eE]+);} $pin -> capacitance]} {
    stop "$::model: pin $port has no capacitance"
  }
  foreach match [regexp -all -inline -indices {timing\(\)\s*\{} $pin] {
    set timing [group_body $pin [lindex $match 0]]
    if {[regexp {related_pin\s*:\s*"clk";} $timing] && [regexp "timing_type\\s*:\\s*$type;" $timing]} {
      return [list $capacitance $timing]
    }
  }
  stop "$::model: pin $port has no $type arc from clk"
}

# Look a table of a timing group up at a load, as the timer does
# Between two load points the value is interpolated and beyond the ends
# extrapolated from the nearest two.
proc table_value {port timing table load} {
  if {![regexp "$table\\(\[^)\]*\\)\\s*\\{(\[^\}\]*)\\}" $timing -> group]
      || ![regexp {values\("([^"]*)"\)} $group -> values]} {
    stop "$::model: pin $port has no $table table"
  }
  set values [split [string map {" " ""} $values] ,]
  if {![regexp {index_1\("([^"]*)"\)} $group -> loads]} {
    if {[llength $values] != 1} {
      stop "$::model: pin $port, $table has [llength $values] values and no index"
    }
    return [lindex $values 0]
  }
  set loads [split [string map {" " ""} $loads] ,]
  if {[llength $loads] < 2 || [llength $loads] != [llength $values]} {
    stop "$::model: pin $port, $table has [llength $loads] loads and [llength $values] values"
  }
  set i 0
  while {$i < [llength $loads] - 2 && $load > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}

# Print one comparison and count a miss
proc compare {port arc design model} {
  set difference [expr {round(($model - $design) * 1000) / 1000.0}]
  set verdict pass
  if {abs($difference) > $::tolerance} {
    set verdict FAIL
    incr ::failures
  }
  puts [format "timing_model: %-12s %-16s layout %9.3f  model %9.3f  difference %7.3f  %s" \
    $port $arc $design $model $difference $verdict]
}

# Return the worst path of one search, or stop where there is none
proc worst_path {description args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    stop "no path for $description"
  }
  return $path
}

puts "timing_model: tolerance $tolerance ps, outputs without external load, model read at its pin capacitance"

# Compare clock to output
# With no load outside, the timer loads the model's pin with the pin's own
# capacitance, the point at which write_timing_model's table holds the
# layout's own delay.
foreach port $outputs {
  lassign [model_arc $port rising_edge] capacitance timing
  foreach rf {rise fall} table {cell_rise cell_fall} {
    set path [worst_path "clk to $port $rf" -from [get_clocks clk] -${rf}_to [get_ports $port] -path_delay max]
    set design [get_property [lindex [get_property $path points] end] arrival]
    set value [table_value $port $timing $table $capacitance]
    compare $port "clk to out $rf" $design $value
  }
}

# Compare setup and hold of the input
# The input switches at the clock's edge, so setup is the period less the
# slack and hold is the negative slack.
foreach side {setup hold} delay {max min} {
  lassign [model_arc $input ${side}_rising] capacitance timing
  foreach rf {rise fall} {
    set path [worst_path "$input $rf $side" -${rf}_from [get_ports $input] -rise_to [get_clocks clk] -path_delay $delay]
    set slack [get_property $path slack]
    set design [expr {$side eq "setup" ? $period - $slack : -$slack}]
    set value [table_value $input $timing ${rf}_constraint 0]
    compare $input "$side $rf" $design $value
  }
}

if {$failures} {
  stop "$level $corner: $failures arcs of $model differ from the layout by more than $tolerance ps"
}
puts "timing_model: PASS $level $corner"
