proc report_path {} {
  return $::env(OUT)/reports
}

proc area_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  set tap_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match "SDFH*" [$master getName]] || [string match "DFF*" [$master getName]]} {
      incr flops
    }
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set free_utilization [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
  return [dict create cells $cells flops $flops slvt $slvt cell_area $cell_area tap_area $tap_area \
    macro_area $macro_area core_area $core_area utilization $utilization free_utilization $free_utilization]
}

# setup at the slow corner, with placement parasitics once cells have places
proc report_stage {stage} {
  file mkdir [report_path]
  set prefix [report_path]/$stage
  if {$stage ne "floorplan"} {
    estimate_parasitics -placement
  }
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $prefix.timing.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $prefix.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set summary [area_summary]
  dict set summary wns_ps [format %.1f $wns]
  dict set summary tns_ps [format %.1f $tns]
  set handle [open $prefix.summary.txt w]
  dict for {key value} $summary {
    if {[string is double $value] && ![string is integer $value]} {
      set value [format %.2f $value]
    }
    puts $handle "$key $value"
  }
  close $handle
  puts "$stage: wns [dict get $summary wns_ps] ps, tns [dict get $summary tns_ps] ps, [dict get $summary cells] cells,\
    [format %.1f [dict get $summary utilization]]% utilization"
}

proc report_congestion {stage} {
  file mkdir [report_path]
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file [report_path]/$stage.congestion.rpt
}

# cells, macros and pins, without the grid over them
proc save_picture {stage} {
  file mkdir [report_path]
  save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} [report_path]/$stage.png
}
