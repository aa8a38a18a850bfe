# the tree stage's hold buffers trimmed in a session of its own (flow/cts.tcl, HOLD_TRIM). read fresh, the port
# budgets take their reference pin on the finished tree, as sign-off does: at the end of the splitter's tree stage
# west_data[511] read 33.8 ps of hold slack at FF in that session and 51.2 ps on the same database read fresh, and
# the trim in the tree stage's session found 108 buffers in excess where a fresh session then found 368 more (run
# route-rdx_splitter-trim)
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/hold_trim.tcl
read_db $::env(OUT)/4_cts.odb

suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_constraints
source $::env(FLOW_DIR)/wire_rc.tcl
set_propagated_clock [all_clocks]
routed_clock_wire_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# as in the tree stage's hold repair: the scan enable free, the HB delay cells allowed
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
puts "hold trim: worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps before"
if {[hold_trim::trim 10.0 {slow fast}]} {
  estimate_parasitics -placement
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
  set_dont_use {HB*xp67_ASAP7_75t_*}
}
puts "hold trim: worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps after"
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $::env(OUT)/4_cts.odb
