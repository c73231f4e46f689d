# core clock
create_clock -name clk -period 943 [get_ports clk]

# the axi clock is the core clock through the axi clock gate, which clk_axi_en opens in every second cycle;
# it is generated on the gate's output so that the axi registers are timed at 1886 ps in the phase that the enable gives
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} [get_pins u_axi_clock_gate.u_icg/GCLK]

# clk itself stops at the loads of the axi gate's output, which pass only the edges of clk_axi, so that the axi registers are not
# also timed at 943 ps. Stopping it on the gate's own output pin instead drops the source latency of clk_axi ahead of the gate.
set_sense -type clock -stop_propagation -clocks [get_clocks clk] \
  [get_pins -of_objects [get_nets -of_objects [get_pins u_axi_clock_gate.u_icg/GCLK]] -filter "direction == input"]

set_clock_uncertainty -setup 28 [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_axi}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the descriptor sram has a typical view only, so it gets the wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan_en is low in functional mode, which holds every flop on its functional data and every clock gate on its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set lane_outputs [get_ports {col_load_data[*] col_load_valid[*]}]
set_load 4 $lane_outputs
set_load 8 [get_ports {stall_out fill_ready drain_* axi_* scan_out[*]} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# column lanes and stall, north edge
set lane_inputs [get_ports {col_store_data[*] col_store_valid[*]}]
set_input_delay {*}$core -max 377 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 377 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs
set_output_delay {*}$core -max 472 [get_ports stall_out]
set_output_delay {*}$core -min 0 [get_ports stall_out]

# fill and drain streams, south edge
set stream_inputs [get_ports {fill_data[*] fill_valid drain_ready}]
set stream_outputs [get_ports {fill_ready drain_data[*] drain_valid}]
set_input_delay {*}$core -max 472 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 472 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# axi4-lite, west edge
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 1040 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1040 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# reset and axi clock enable, north centre
set control_inputs [get_ports {rst_n clk_axi_en}]
set_input_delay {*}$core -max 472 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# scan, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 472 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 472 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
