set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first, as the first library sets the time unit.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $library_dir/fakeregfile_128x64.lib

# Flops without a scan twin are barred, so that every flop can later be swapped for SDFHx1.
# The reset synchronizers keep DFFASRHQNx1, which no scan flop replaces.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF*
}

# REGISTERS
# Registers keep their names and stored polarity for the RTL and equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)
link_design
if {$::env(SYNTH_CORE_PERIOD) ne ""} {
    set ::core_period $::env(SYNTH_CORE_PERIOD)
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so no tree depth is charged to them.
set_clock_latency 0 [all_clocks]

# A late derate 5% over the layout's leaves room for what placement loses to wires.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Instantiated clock gates stay, the always-enabled ones too.
set clock_gates [get_cells -hierarchical -quiet *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out/stages
report_results
write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.rpt
report_results > $out/synth_results.rpt
write_register_record $out/synth_registers.tsv
