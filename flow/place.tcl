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

# buffer_ports passes over inputs that case analysis holds, and repair_design left the top's scan enable driving
# registers and the partitions' pins straight from the port, which sign-off's port buffer check fails (run
# route-fritzlar_rdx-window). an input whose net reaches anything but buffers gets one buffer at the port, and the
# nets are repaired again. at the group and the splitter the scan enable already drives buffers alone here.
proc unbuffered_inputs {} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        lappend found [get_full_name $port]
        break
      }
    }
  }
  return $found
}
set unbuffered [unbuffered_inputs]
if {[llength $unbuffered]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $unbuffered {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name port_buffer -net_name port_buffer_net
  }
  puts "place: [llength $unbuffered] inputs given a port buffer: $unbuffered"
  estimate_parasitics -placement
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  repair_design
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
}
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
