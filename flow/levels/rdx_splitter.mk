MACROS :=
PARTITIONS :=
SYNTH_BLACKBOXES :=
SYNTH_MACROS :=
SCAN_CHAINS := 0 1
# the band is bound by its tracks, so its cells spread evenly over it
PLACE_DENSITY := 0.50
ROUTING_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6
PDN := flow/pdn_partition.tcl

# global routing with the splitter's own layer cuts
GLOBAL_ROUTE_TCL := flow/global_route_splitter.tcl

# link registers placed at their pins
FLOORPLAN_HOOK := flow/splitter_regions.py

# the placer spreads the band by its congestion estimate too
GLOBAL_PLACE_ARGS := -routability_driven

# chains walk one clock net at a time: stitched by place alone they hopped between the gated entries of the west
# buffer and the queues at every step, which took 9,350 hold buffers after the tree
SCAN_ORDER := clock

# registers anchored besides the link registers and the west port's output registers (flow/splitter_regions.py):
# none. tried on the band with the distribution copies and not kept (run route-rdx_splitter-copies): the queues and
# copies under their groups ("queues copies"), the copies alone ("copies"), the queues with the west buffer in the
# south rows ("queues buffer", "queues buffer copies"), and the shared control in the middle ("control"); each left
# more congestion or a worse tree-stage slack than the freely placed band
SPLITTER_ANCHORS :=
