# signals stay on M2 to M7, but the global router is given M8 as well, with no capacity of its own. with M7 as its
# top layer it takes all of M7 over a block whose obstruction covers M6, since M8 lies outside its range, and the
# top then had no track across any partition (520 overflowing cells over the splitter band).
set_routing_layers -signal M2-M8 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M8 1.0

# detailed routing ends on M7 whatever the global router's range. the router takes its layers from
# set_routing_layers, since it refuses -top_routing_layer (DRT-0510). the global router's range comes back after it,
# for the ECO's next round.
rename detailed_route detailed_route_all_layers
proc detailed_route {args} {
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  detailed_route_all_layers {*}$args
  set_routing_layers -signal M2-M8 -clock $::env(CLOCK_LAYERS)
}

# the merge band is sized for its chain to take about two thirds of the M4 and M6 tracks, so the top keeps a smaller
# cut on those layers than the partitions. at 0.25 and 0.15 the chain's nets left them for M2 and M3 over a third
# of their length, and the chained select into the east register read 287 ps late after the repairs at global route.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# incremental global routing after a repair may leave congestion. with overflow left and congestion not allowed, the
# router widened its rerouting around the overflow again and again on one thread: over an hour in one call, in the
# splitter's route stage and in the top's ECO (run route-rdx_splitter-gate). the detailed router takes what is left,
# and the stage's congestion report still counts it.
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::grt_global_route {*}$args]
  }
}

# each ECO round routes the whole top again, global route included (flow/eco.tcl)
set ::eco_full_route 1

# the top's registers' tree reads about 150 ps later at global route than the tree stage balanced it, on the
# extracted-like estimates of its trunk and gated trees, while the chains to the partitions' clock pins barely
# move. the west inputs into the splitter then miss setup by up to 129 ps at global route (run
# route-fritzlar_rdx-views), and no repair of the data path reaches them. the top goes on to detailed routing down
# to -200 ps so that its layout and sign-off figures exist; the misses stay open until the tree is balanced on
# those estimates.
set ::detailed_route_setup_floor -200

# the merge chain's links are a bus of 527 bits across the merge band. routed and extracted, 909 links of 40 um and
# more carried 1.20 times the wire capacitance that the global route's estimate gave them (median; 0.230 against
# 0.193 fF per um of their pins' span, 1.42 at the 90th percentile), and setup along the chain read +10.1 ps at
# global route and -173.0 ps routed (run route-fritzlar_rdx-copies). the platform's capacitances of M2 to M7 are
# taken 1.2 times, so that the stage's repairs size the chain's gates for their routed loads.
set rc_file [open $::env(RC_FILE)]
set layer_rc [regexp -all -inline -line {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} \
  [read $rc_file]]
close $rc_file
if {[llength $layer_rc] != 24} {
  error "found [expr {[llength $layer_rc] / 4}] of the layers M2 to M7 in $::env(RC_FILE)"
}
foreach {- layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.2 * $capacitance}]
}
