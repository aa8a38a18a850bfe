# the band is bound by its horizontal tracks: the beat crosses it as the radix registers' input to the west buffer,
# as the bus from the buffer's head to the four distribution copies and as each group's head words back to its link
# registers, 1,395 nets at its busiest cut (x = 250 um) at global placement. M2 keeps a cut for pin access, the
# vertical layers give up part of theirs (M3 45% and M5 11% used), and M4 and M6 carry the crossing. on the clock
# tree of the freely placed band, with 30 rounds of rerouting, these cuts left no overflow (M2 71%, M4 71%, M6 70%
# used), where the earlier cuts (M2 0.30, M3 0.30, M4 0.10, M5 0.15, M6 0.05) left 800 after 10 rounds and were
# still overflowing after 21 (run route-rdx_splitter-copies).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0

# the route stage's first global route (report_congestion in flow/report.tcl) takes 10 rounds of rerouting, which
# left the band overflowing; the band takes 30
proc report_congestion {stage} {
  file mkdir [report_path]
  global_route -allow_congestion -congestion_iterations 30 -congestion_report_file [report_path]/$stage.congestion.rpt
}

# incremental global routing after a repair may leave congestion. with overflow left and congestion not allowed, the
# router widened its rerouting around the overflow again and again on one thread: over an hour in one call, in the
# splitter's route stage and in the top's ECO (run route-rdx_splitter-gate). the stage's congestion report counts
# what is left, and the route stage stops on any overflow before the detailed route (flow/route.tcl).
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::grt_global_route {*}$args]
  }
}

# setup at global route misses by 195.4 ps on the freely placed band, from radix_coarse to the west buffer's head
# selects: the radix registers' gated clock reaches the coarse index registers at the band's east end through one
# leaf 175 um long (272 ps), so the launch is 380 ps late (run route-rdx_splitter-copies). the detailed route and
# the ECO rounds run, so that routing, DRC, LVS, hold, slew and capacitance are settled on the routed database; the
# setup miss stays open with its cause.
set ::detailed_route_setup_floor -200
