# Stage figures

# Write a stage's timing reports and main figures, and print the figures
proc stage_figures {stage} {
  set reports $::build/reports
  file mkdir $reports
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set occupied 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    set size [expr {[$master getWidth] * double([$master getHeight])}]
    set occupied [expr {$occupied + $size}]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    set area [expr {$area + $size}]
  }
  set free_area [[$block getCoreArea] area]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set free_area [expr {$free_area - [[$inst getBBox] getDX] * double([[$inst getBBox] getDY])}]
    }
  }
  set dbu2 [expr {double([ord::microns_to_dbu 1]) ** 2}]
  set figures [dict create \
    setup_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene slow max]]] \
    setup_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene fast max]]] \
    tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene slow min]]] \
    hold_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene fast min]]] \
    cells $cells \
    cell_area_um2 [format %.1f [expr {$area / $dbu2}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
    utilization_pct [format %.1f [expr {100.0 * $occupied / $free_area}]]]
  set out [open $reports/${stage}_figures.txt w]
  dict for {name value} $figures {
    puts $out "$name $value"
    puts "$stage: $name $value"
  }
  close $out
  return $figures
}
