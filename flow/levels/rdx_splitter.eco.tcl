# the splitter's ECO settings (flow/eco.tcl)

# launch clocks (flow/eco_clock.tcl): the tree reaches a few registers far from their domain's other registers
# through long branches of repeaters, after the register mean. at global route the worst setup paths start at such
# registers: the west buffer's head selects through leaf_33 of the ungated registers at 638 ps against a mean of
# about 512 ps (-108.3 ps), and in other trees the radix clock's coarse index registers at the east end (run
# route-rdx_splitter-west). a register that launches a setup miss more than 30 ps after the mean gets a tap nearer
# the mean, if its own inputs keep 10 ps of setup slack.
set ::eco_launch_limit 30.0

# port registers more than 40 ps after the mean get a tap too: on the kept tree link3_valid_reg sits 74.8 ps after
# the mean at SS and 51.9 ps at FF, over sign-off's 50 ps port skew (run route-rdx_splitter-west). on the global
# route's database, with placement parasitics, this moved link3_valid_reg from 587.1 to 498.9 ps against a mean of
# about 512 ps.
set ::eco_port_limit 40.0
