# scan shift clock
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the descriptor sram has a typical view only, so it gets the wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan_en is high in shift mode, which opens every clock gate, the axi gate included, through its test enable and puts every flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_scan]

# every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 3000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 3000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
