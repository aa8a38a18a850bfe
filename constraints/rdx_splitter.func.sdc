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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# west port, the die's west budget and the short crossing of the die margin
set west_inputs [get_ports {west_valid west_config west_lane_valid* west_data*}]
set_input_delay {*}$outside -max 475 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set west_outputs [get_ports {west_credit west_ready}]
set_output_delay {*}$outside -max 475 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# links, to the ingress register of each group across the channel
set link_outputs [get_ports {link*_valid link*_kind* link*_slot_valid* link*_fine* link*_data*}]
set_output_delay {*}$outside -max 650 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
set_input_delay {*}$outside -max 400 [get_ports link*_credit]
set_input_delay {*}$outside -min 0 [get_ports link*_credit]

# reset from the top's reset register, scan from the south edge
set service_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $service_inputs
set_input_delay {*}$outside -min 0 $service_inputs
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
