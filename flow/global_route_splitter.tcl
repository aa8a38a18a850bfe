# the band is bound by its horizontal tracks: the beat crosses it twice, as the radix registers' input to the buffer
# and as the distribution bus to the four queues, 1,410 nets at its busiest cut at global placement. M2 keeps a cut
# for pin access, and M4 and M6 carry the crossing. on the freely placed band these cuts took the overflow from
# 15,511 to 1,138 (run route-rdx_splitter).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.05

# the committed placement leaves a residue of overflow behind the west buffer (620 in run route-rdx_splitter). the
# detailed router is let take it; any violation that remains stands in the route report and in sign-off.
set ::detailed_route_overflow 1000
