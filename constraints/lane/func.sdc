source /opt/signoff/sdc.tcl

# CORE CLOCK
if {![info exists ::core_period]} {
    set ::core_period 925.9
}
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 27.8 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# TEST CONTROLS
# Functional mode: the scan muxes select D and the clock gates follow their enables.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
# Every port is registered inside; the partition keeps a quarter of the period and the top the rest.
set outside [at_mean_arrival clk]
set port_delay [expr {0.75 * $::core_period}]

# lane word from the framing partition
set_input_delay {*}$outside -max $port_delay [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# samples to the DAC registers
set_output_delay {*}$outside -max $port_delay [get_ports {out_data[*] out_valid out_frame}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_data[*] out_valid out_frame}]

# alignment
set_input_delay {*}$outside -max $port_delay [get_ports align_release]
set_input_delay {*}$outside -min 0.0 [get_ports align_release]
set_output_delay {*}$outside -max $port_delay [get_ports align_marker]
set_output_delay {*}$outside -min 0.0 [get_ports align_marker]

# configuration and status
set_input_delay {*}$outside -max $port_delay [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {cfg_rdata[*] status_idle}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*] status_idle}]

# synchronized core reset, retimed once inside
set_input_delay {*}$outside -max $port_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan chains, idle in this mode
set_input_delay {*}$outside -max $port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
