# global route with slew and setup repair, then the gates of the detailed route: no overflow, setup in reach. its
# database lets the detailed route start again on its own.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage $::env(OUT)/4_cts.odb
source $::env(FLOW_DIR)/wire_rc.tcl
routed_clock_wire_rc

# the placement estimate leaves the nets of an ideal clock without wires, and the port budgets' reference pin is then
# taken on a clock without them: on the splitter's tree stage the register mean read 328 ps at SS that way against
# 609 ps with its wires, and at the top east_ready_reg, taken as the reference, stood 160 ps after the mean once the
# global route's parasitics were read (run route-rdx_splitter-trim). a level may propagate its clock before the
# estimate (PROPAGATE_FIRST). the group's route stage, signed off, reads its constraints on the ideal clock's estimate
if {[info exists ::env(PROPAGATE_FIRST)] && $::env(PROPAGATE_FIRST) ne ""} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# global route
# M2 carries the pin access and the rails' vias, so it gets the largest cut. the SRAMs' read data crowds M3 and M4
# at the bank row.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15

# a level's own global routing setup
if {[info exists ::env(GLOBAL_ROUTE_TCL)] && $::env(GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(GLOBAL_ROUTE_TCL)
}

set congestion_file [report_path]/global_route.congestion.rpt
file delete $congestion_file
report_congestion global_route

# slew and setup repaired on global-route parasitics, with only the moved and new cells legalized and their nets
# routed again. the tree stage's wire rc reads the bank row's crossings short where global routing detours them.
estimate_parasitics -global_routing
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
global_connect

estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > [report_path]/global_route.timing.txt
puts "global_route: wns [format %.1f $setup_slack] ps"

# detailed routing is worth its time only on a clean global route with setup in reach. a level's own global routing
# setup may let the detailed router take a known residue of overflow (::detailed_route_overflow, the sum of the
# report's overflow counts).
set overflow 0
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  foreach {- count} [regexp -all -inline {overflow:([0-9]+)} [read $handle]] {
    incr overflow $count
  }
  close $handle
  if {$overflow == 0 && [file size $congestion_file] > 0} {
    error "global route congestion report without overflow counts, see $congestion_file"
  }
}
set allowed 0
if {[info exists ::detailed_route_overflow]} {
  set allowed $::detailed_route_overflow
}
puts "global_route: overflow $overflow, allowed $allowed"
if {$overflow > $allowed} {
  error "global route overflows by $overflow, see $congestion_file"
}
# the level's own setup may lower the setup floor as well (::detailed_route_setup_floor, in ps)
set floor -50
if {[info exists ::detailed_route_setup_floor]} {
  set floor $::detailed_route_setup_floor
}
if {$setup_slack < $floor} {
  error "setup at global route is [format %.1f $setup_slack] ps, see [report_path]/global_route.timing.txt"
}

write_db $::env(OUT)/5_1_global_route.odb
