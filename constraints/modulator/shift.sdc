source /opt/signoff/sdc.tcl

# SHIFT CLOCKS
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk pclk}]

# TEST CONTROLS
# Shift: every flop takes SI, and the clock gates stay open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Every port gets half the shift period on its clock: the APB ports and chain 41 on pclk, all
# others on clk.
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set port_delay [expr {0.50 * $shift_period}]

set core_inputs [get_ports {s0_axis_tdata[*] s0_axis_tvalid s0_axis_tlast s1_axis_tdata[*] s1_axis_tvalid s1_axis_tlast}]
set core_outputs [get_ports {s0_axis_tready s1_axis_tready dac_data[*] dac_valid[*] dac_frame[*]}]
for {set chain 0} {$chain <= 40} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[41]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[41]}]
set_input_delay {*}$apb_outside -max $port_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $port_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# rst_n and presetn assert at once: they clear the reset synchronizers without a clock, and the
# synchronizers release them on their clock. Each is bounded to one period of its clock, and
# has no hold check because its release is retimed.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports presetn] -to [all_registers -async_pins]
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
# whole four-phase handshake. Each path is bounded to one shift period, well inside
# the two synchronizer edges that follow it, and has no hold check. The crossing logic is the same
# in this mode, so it keeps its bound.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
