source /opt/signoff/sdc.tcl

# CORE CLOCK
if {![info exists ::core_period]} {
    set ::core_period 925.9
}
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 27.8 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# APB CLOCK
set apb_period 10000.0
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [get_clocks pclk]

# TEST CONTROLS
# Functional mode: the scan muxes select D and the clock gates follow their enables.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# FRAME INPUTS
# The mass-memory controller is across the die: half the core period on each side.
set core_outside [at_mean_arrival clk]
set stream_delay [expr {0.50 * $::core_period}]
set stream_inputs [get_ports {s0_axis_tdata[*] s0_axis_tvalid s0_axis_tlast s1_axis_tdata[*] s1_axis_tvalid s1_axis_tlast}]
set_input_delay {*}$core_outside -max $stream_delay $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_delay [get_ports {s0_axis_tready s1_axis_tready}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {s0_axis_tready s1_axis_tready}]

# DAC SAMPLES
# The serializer is adjacent: 40% of the core period outside.
set dac_delay [expr {0.40 * $::core_period}]
set_output_delay {*}$core_outside -max $dac_delay [get_ports {dac_data[*] dac_valid[*] dac_frame[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {dac_data[*] dac_valid[*] dac_frame[*]}]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_delay [expr {0.45 * $apb_period}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_delay [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# SCAN CHAINS
# Idle in this mode. Chains 0 to 40 shift on clk and chain 41 on pclk; each chain's ports get the
# share of the data ports of their clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain <= 40} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $stream_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $stream_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max $apb_delay [get_ports {scan_in[41]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[41]}]
set_output_delay {*}$apb_outside -max $apb_delay [get_ports {scan_out[41]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[41]}]

# RESETS
# rst_n and presetn assert at once: they clear the reset synchronizers without a clock, and the
# synchronizers release them on their clock. Each is bounded to one period of its clock, and
# has no hold check because its release is retimed.
set_max_delay -ignore_clock_latency $::core_period -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The stream ports' tready and the APB port's pready and pslverr are gated by reset synchronizers
# of their own domain, which the raw reset clears at once under the bound above. From those
# synchronizers on, the gates are timed as outputs of their clock, to the port budgets. Revisions
# before a4 also gate pready and pslverr with the bridge's view of the core reset, a pclk
# synchronizer that rst_n clears, and no constraint bounds that path from rst_n to the ports.

# APB BRIDGE CROSSINGS
# Every path between the two clocks lies in the APB bridge. Request, acknowledge and the status
# levels cross through two-flop synchronizers; from a4 on, the request is gated by the bridge's
# view of the core reset on its way. Address, write data and the response are held stable for the
# whole four-phase handshake. Each path is bounded to one core period, well inside
# the two synchronizer edges that follow it, and has no hold check.
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
