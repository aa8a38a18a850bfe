# detailed route of the global route's database
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage $::env(OUT)/5_1_global_route.odb

# detailed route, on the global router's M2 to M6 with pin access on M1, run to convergence. the markers left after
# each iteration go to route.drc.rpt-N.rpt, so that a slow route shows where it is stuck.
set end_iter 64
detailed_route -output_drc [report_path]/route.drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $end_iter -verbose 1
set handle [open [report_path]/route.drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "route: $violations violations after detailed route"

source $::env(FLOW_DIR)/via_resistance.tcl
write_db $::env(OUT)/5_route.odb
