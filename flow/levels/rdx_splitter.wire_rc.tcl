# the splitter's clock wires as routed (flow/wire_rc.tcl, routed_clock_wire_rc). the band routes its clock leaves
# partly on M2 and M3 among the crossing bus, 25% longer than their pins' bounding boxes (66.3 mm for 52.9 mm), at
# 0.205 fF per routed um. on the group's values the tree stage read the routed tree 81.3 ps early on average at FF,
# with a spread of 28.7 ps (standard deviation over the registers), so hold was repaired on clock delays that the
# routing does not give: routed, 1,240 endpoints missed hold at FF, down to -93.8 ps, and the first ECO round took
# 1,563 hold buffers, whose route had not converged after 16 iterations. these values read the same routed tree 1.3
# ps late on average with a spread of 20.4 ps. with the tree's repairs on them (4,253 hold buffers at the tree stage
# against 3,035) the route stage routes to 0 violations after 30 iterations and 424 endpoints miss hold at FF, down
# to -71.2 ps. the tree is still built on the group's values: built on these, it read -154.2 ps of hold at FF and
# took 5,686 hold buffers at the tree stage (run route-rdx_splitter-holdrc).
set ::routed_clock_wire_rc {0.024 0.256}
