# the splitter's detailed route settings (flow/route_chunks.tcl)

# the band's detailed route takes 40 iterations and more, 5 to 30 minutes each (runs route-rdx_splitter-copies,
# route-rdx_splitter-kept). in chunks of 8 iterations, a chunk started on the saved database read more violations at
# its first iteration than the one before had left (1,580 after 1,152) and took them down by 53 in 6 iterations,
# since the router's schedule starts again with each call (run route-rdx_splitter-chunks): a chunk is 32 iterations,
# which the band's route is to finish within
set ::route_chunk 32

# each ECO round routes the whole band again (flow/levels/rdx_splitter.eco.tcl), so the stage may end with up to 20
# markers at the first chunk that leaves no fewer than the one before it. on the unpadded tree three chunks each
# ended at the same 2 (run route-rdx_splitter-unpadded). mirroring a cell at one of them and routing the nets there
# again, in a new session on the saved chunk, stopped twice on pins without access point elsewhere in the band,
# whose nets the retries routed again, and the chunk ended at 29 (run route-rdx_splitter-markers)
set ::route_stall_limit 20
