MACROS :=
PARTITIONS := rdx_splitter rdx_group
SYNTH_BLACKBOXES := rdx_splitter rdx_group

# the partitions' RTL is read for their ports, and names the SRAMs inside
SYNTH_MACROS := fakeram_256x128 fakeregfile_64x64

# the merge slices stay modules through abc, so that the chain keeps one bus from group to group
export SYNTH_KEEP_HIERARCHY := 1

SCAN_CHAINS := 10 11
# both chains enter at the south end of the west margin: the second may end on a flop of the first one's slice
SCAN_END := nearest
# chains walk one clock net at a time, as in the splitter: stitched by place they hopped between the merge slices'
# gated branches, and 4,742 of the tree stage's 6,401 hold buffers went on nets into scan inputs (run
# route-fritzlar_rdx-trunk)
SCAN_ORDER := clock
PLACE_DENSITY := 0.55
ROUTING_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
PDN := flow/pdn_top.tcl

# east port registers beside their pins
FLOORPLAN_HOOK := flow/top_regions.py

# the tree balances the top's registers against the partitions' insertion delay
CTS_SCRIPT := flow/cts_top.tcl
# files that the tree script sources
CTS_INPUTS := flow/clock_leaves.tcl

# global routing across the partitions
GLOBAL_ROUTE_TCL := flow/global_route_top.tcl

# power feed points of the bumps, from the floorplan's grid into the sign-off configuration
.PHONY: bumps
bumps: build/fritzlar_rdx/2_floorplan.odb
	$(OPENROAD) -python -exit flow/bumps.py $< --write

# the route stage propagates the clock before its first estimate (flow/global_route.tcl)
PROPAGATE_FIRST := 1
