source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
load_stage $::env(OUT)/$::env(REPORT_DATABASE)

# routed stages are timed on extracted parasitics. report_stage estimates them from placement first, so that
# estimate is stood down for this session.
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  # extract_parasitics alone leaves the timer without wire delays, so the extraction is read back as SPEF
  source $::env(FLOW_DIR)/via_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [report_path]/$stage.spef
  write_spef $spef
  read_spef $spef
  rename estimate_parasitics estimate_parasitics_from_placement
  proc estimate_parasitics {args} {}
} else {
  # the wire rc that the tree and the repairs use, matched to extraction. the platform's M5 values on the clock read
  # the splitter's tree up to 100 ps worse than the stage that built it (run route-rdx_splitter-gate). the clock is
  # propagated first, since the estimate leaves an ideal clock's nets without wires.
  source $::env(FLOW_DIR)/wire_rc.tcl
  routed_clock_wire_rc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

report_stage $stage

# hold figures, with the scan enable free as in hold repair
set hold [sta::worst_slack -min]
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set shift_hold [sta::worst_slack -min]
report_checks -path_delay min -group_path_count 3 -digits 1 > [report_path]/$stage.hold_scan.txt
set handle [open [report_path]/$stage.summary.txt a]
puts $handle "hold_ps [format %.1f $hold]"
puts $handle "hold_scan_free_ps [format %.1f $shift_hold]"
puts $handle "corner $corner"
puts $handle "parasitics $::env(REPORT_PARASITICS)"
close $handle
puts "$stage: worst hold [format %.1f $hold] ps, [format %.1f $shift_hold] ps with the scan enable free"
