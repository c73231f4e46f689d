# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in functional mode, which holds every flop on its functional data and every clock gate on its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set lane_outputs [get_ports {col_load_data[*] col_load_valid[*]}]
set_load 4 $lane_outputs
set_load 8 [get_ports {conflict_out fp_* ctx_* scan_out[*]} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# column lanes
set lane_inputs [get_ports {col_store_data[*] col_store_valid[*]}]
set_input_delay {*}$core -max 400 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 400 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# stall and conflict
set_input_delay {*}$core -max 380 [get_ports stall_in]
set_input_delay {*}$core -min 0 [get_ports stall_in]
set_output_delay {*}$core -max 520 [get_ports conflict_out]
set_output_delay {*}$core -min 0 [get_ports conflict_out]

# fill port and descriptors
set slice_inputs [get_ports {fp_* ctx_*} -filter "direction == input"]
set slice_outputs [get_ports {fp_* ctx_*} -filter "direction == output"]
set_input_delay {*}$core -max 300 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max 470 $slice_outputs
set_output_delay {*}$core -min 0 $slice_outputs

# reset
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 550 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
