source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# ingress, from the splitter's link register across the channel
set ingress_inputs [get_ports {ingress_valid ingress_kind* ingress_slot_valid* ingress_fine* ingress_data*}]
set_input_delay {*}$outside -max 400 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 650 [get_ports ingress_credit]
set_output_delay {*}$outside -min 0 [get_ports ingress_credit]

# egress, to the merge entries above the group
set egress_outputs [get_ports {egress_valid egress_kind* egress_lane_valid* egress_fine* egress_data*}]
set_output_delay {*}$outside -max 650 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 400 [get_ports egress_credit]
set_input_delay {*}$outside -min 0 [get_ports egress_credit]

# reset from the top's reset register, scan from the south edge
set service_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $service_inputs
set_input_delay {*}$outside -min 0 $service_inputs
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
