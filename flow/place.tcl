source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage $::env(OUT)/3_2_scan.odb

# the buffers that timing-driven placement keeps string large nets into chains. they go, and the ports, slew,
# capacitance and fanout are repaired afresh.
remove_buffers
estimate_parasitics -placement
buffer_ports

# repair_design passes over a net that case analysis holds, so the scan enable is freed for its tree alone
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
detailed_placement

# setup on legal places, then legal again
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/3_place.odb

report_stage place
report_congestion place
save_picture place
