# the splitter's detailed route settings (flow/route_chunks.tcl)

# the band's detailed route takes 40 iterations and more, 5 to 30 minutes each (runs route-rdx_splitter-copies,
# route-rdx_splitter-kept). in chunks of 8 iterations, a chunk started on the saved database read more violations at
# its first iteration than the one before had left (1,580 after 1,152) and took them down by 53 in 6 iterations,
# since the router's schedule starts again with each call (run route-rdx_splitter-chunks): a chunk is 32 iterations,
# which the band's route is to finish within
set ::route_chunk 32
