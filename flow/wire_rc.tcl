# wire rc before routing, matched to the extraction of the routed group (run route-rdx_group). with the platform's
# signal values and M5 on the clock, the placement estimate read the routed tree 11 ps late on average and setup
# 19 ps pessimistic. these values bring both within 2 ps, so the tree is balanced on the delays that sign-off sees.
set_wire_rc -clock -resistance 0.0155 -capacitance 0.163
set_wire_rc -signal -resistance 0.026 -capacitance 0.160

# a level may give its clock wires values of its own for the timing after the tree is built (routed_clock_wire_rc),
# matched to its routed extraction where that differs from the group's (flow/levels/LEVEL.wire_rc.tcl sets
# ::routed_clock_wire_rc to a resistance and a capacitance). the tree itself is built on the values above.
set level_wire_rc $::env(FLOW_DIR)/levels/$::env(LEVEL).wire_rc.tcl
if {[file exists $level_wire_rc]} {
  source $level_wire_rc
}
proc routed_clock_wire_rc {} {
  if {[info exists ::routed_clock_wire_rc]} {
    lassign $::routed_clock_wire_rc resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  }
}
