source /opt/signoff/sdc.tcl

# SHIFT CLOCK
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# TEST CONTROLS
# Shift: every flop takes SI, and the clock gates stay open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so its delays get 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
set outside [at_mean_arrival clk]
set port_delay [expr {0.75 * $shift_period}]

# scan chains
set_input_delay {*}$outside -max $port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports, timed as in func at the shift period
set functional_inputs [get_ports {rst_n in_valid in_data[*] align_release cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set functional_outputs [get_ports {in_ready out_data[*] out_valid out_frame align_marker cfg_rdata[*] status_idle}]
set_input_delay {*}$outside -max $port_delay $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max $port_delay $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
