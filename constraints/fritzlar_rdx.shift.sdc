source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the scan enable is an input like the others, not held high: with a held test enable the timer passes no
# clock edge through a clock gate, so the gated registers and the scan enable's own paths would go untimed

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# a partition's view has one clock-to-output arc, from its late analysis with the kit's larger pin capacitances, and
# the early derate then applies to that figure. flat timing read 33.6 ps less hold at the merge entries from u_group0
# than the top's own run (run make-signoff); the early delays inside the group are 0.949 of the late ones at SS and
# 0.955 at FF, so the views' early arcs take 10%
set_timing_derate -early 0.90 -cell_delay [get_cells {u_group0 u_group1 u_group2 u_group3 u_splitter}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# the partitions' views give their input pins no slew limit, so the kit's 320 ps is set on the whole design. long
# nets into a partition pin otherwise stay unbuffered.
set_max_transition 320 [current_design]

set outside [at_mean_arrival clk]

# every port, half the shift period on each side
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
