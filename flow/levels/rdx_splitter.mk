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

# placement regions of the band
FLOORPLAN_HOOK := flow/splitter_regions.py

# chains walk one clock net at a time: the west buffer's bit slices put its 8 gated entries side by side
SCAN_ORDER := clock
