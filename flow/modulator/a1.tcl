# CTRL.OFFSET IN METAL
# The bit is a spare flop of group 28, in the register file's region, on the ungated leaf of the
# register file's idle counter. Its next state, the refusal of a write that changes it while the
# block runs, and its read-back use that group's spares and two of group 27. The inversion of bit 11
# of every DAC sample sits in front of the DAC registers, on XORs of the strip's groups. Registers
# hold their value on SDFHx1's QN inverted, so QN nets carry the complement.
set block [ord::get_db_block]

# EXISTING NETS
set swap_register [register_named {u_register_file.ctrl_swap}]
set swap_next [driver_cell [pin_net $swap_register D]]
expect_master $swap_next AO33x2_*
set reset_n [pin_net $swap_next A1]
set take_n [pin_net $swap_next A2]
set take [pin_net $swap_next B2]
if {[pin_net $swap_next B1] ne $reset_n} {
    error "the SWAP register's next state has another form than expected"
}

set take_gate [driver_cell $take_n]
expect_master $take_gate OR4x1_*
set refused_gate [driver_cell [pin_net $take_gate A]]
expect_master $refused_gate AO21x1_*
set other_refusals [driver_cell [pin_net $refused_gate B]]
expect_master $other_refusals INVx1_*
set accepted [pin_net $other_refusals A]

set wdata2_n [pin_net [register_named {u_register_file.cfg_wdata[2]}] QN]
set target_ctrl_n [pin_net [register_named {u_register_file.target_ctrl}] QN]
set cfg_write_n [pin_net [register_named {u_register_file.cfg_write}] QN]
set status0_n [pin_net [register_named {u_register_file.status[0]}] QN]
set refused_q_n [pin_net [register_named {u_register_file.refused_q}] QN]
set enable_n [pin_net [register_named {u_register_file.ctrl_enable}] QN]
set read_register [register_named {u_register_file.response_rdata[2]}]
set read_next [pin_net $read_register D]

# OFFSET REGISTER
# next = ~reset & (take ? wdata[2] : offset)
set offset_register [spare spare_28_flop_0]
set offset_n [new_net ctrl_offset_n]
set offset [new_net ctrl_offset]
set offset_hold [new_net ctrl_offset_hold]
set offset_next_n [new_net ctrl_offset_next_n]
set offset_next [new_net ctrl_offset_next]
connect $offset_register QN $offset_n
set gate [spare spare_28_inv_1]
connect $gate A $offset_n
connect $gate Y $offset
set gate [spare spare_28_oai_0]
connect $gate A1 $take
connect $gate A2 $offset_n
connect $gate B1 $take_n
connect $gate B2 $wdata2_n
connect $gate Y $offset_hold
set gate [spare spare_28_nand_0]
connect $gate A $offset_hold
connect $gate B $reset_n
connect $gate Y $offset_next_n
set gate [spare spare_28_inv_0]
connect $gate A $offset_next_n
connect $gate Y $offset_next
connect $offset_register D $offset_next

# SCAN
# The register joins the chain between the idle counter's bits 0 and 1, both on its own leaf.
set chain_before [register_named {u_register_file.idle_cycles[0]}]
set chain_after [register_named {u_register_file.idle_cycles[1]}]
set leaf [pin_net $offset_register CLK]
foreach neighbour [list $chain_before $chain_after] {
    if {[pin_net $neighbour CLK] ne $leaf} {
        error "[$neighbour getName] is not on the leaf of the OFFSET register"
    }
}
if {[pin_net $chain_after SI] ne [pin_net $chain_before QN]} {
    error "[$chain_after getName] does not follow [$chain_before getName] in its chain"
}
connect $offset_register SI [pin_net $chain_before QN]
connect $offset_register SE [pin_net $chain_after SE]
connect $chain_after SI $offset_n

# REFUSAL
# A CTRL write that changes OFFSET while the block is not disabled and idle is refused, which
# clears the accepted term of every register that the write would load:
# accepted &= ~(target_ctrl & cfg_write & (wdata[2] ^ offset) & ~(~enable & status[0])).
set enable [inverse_of $enable_n]
set unchanged [new_net ctrl_offset_unchanged]
set config_open [new_net ctrl_config_open]
set ctrl_write [new_net ctrl_write]
set offset_change [new_net ctrl_offset_change]
set refusal_n [new_net ctrl_offset_refusal_n]
set accepted_now [new_net ctrl_accepted]
set gate [spare spare_28_xor_0]
connect $gate A $wdata2_n
connect $gate B $offset
connect $gate Y $unchanged
set gate [spare spare_28_nor_0]
connect $gate A $enable
connect $gate B $status0_n
connect $gate Y $config_open
set gate [spare spare_28_nor_1]
connect $gate A $target_ctrl_n
connect $gate B $cfg_write_n
connect $gate Y $ctrl_write
set gate [spare spare_28_aoi_0]
connect $gate A1 $unchanged
connect $gate B1 $config_open
connect $gate Y $offset_change
set gate [spare spare_28_nand_1]
connect $gate A $ctrl_write
connect $gate B $offset_change
connect $gate Y $refusal_n
set loads {}
foreach iterm [$accepted getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
}
set gate [spare spare_28_ao_0]
connect $gate A1 $accepted
connect $gate A2 $refusal_n
connect $gate B1 [$block findNet spare_28_low]
connect $gate B2 [$block findNet spare_28_low]
connect $gate Y $accepted_now
foreach load $loads {
    connect {*}$load $accepted_now
}

# READ-BACK
# rdata[2] of a response gains target_ctrl & offset unless the access was refused.
set read_offset [new_net ctrl_offset_read]
set read_next_now [new_net ctrl_offset_read_next]
set gate [spare spare_27_nor_0]
connect $gate A $target_ctrl_n
connect $gate B $offset_n
connect $gate Y $read_offset
set gate [spare spare_27_ao_0]
connect $gate A1 $read_next
connect $gate B1 $read_offset
connect $gate B2 $refused_q_n
connect $gate Y $read_next_now
connect $read_register D $read_next_now

# DAC SAMPLES
# Each sample's bit 11 passes an XOR with OFFSET on its way from the lane to its DAC register,
# ahead of the AND with the reset. The XOR is the nearest free one of the groups in the strip.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_xors {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_xor_\d+$} [$inst getName]]} {
        lassign [$inst getLocation] x y
        if {$y > [lindex [[[$block findInst u_lane0] getBBox] yMax]]} {
            lappend strip_xors [list $inst $x $y]
        }
    }
}
# The cell that drives a net, through buffers and hold cells
proc behind_buffers {net} {
    set inst [driver_cell $net]
    while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set inst [driver_cell [pin_net $inst A]]
    }
    return $inst
}

set flipped {}
foreach lane {0 1 2 3} {
    set lane_inst [$block findInst u_lane$lane]
    foreach sample {0 1 2 3} {
        set bit [expr {48 * $lane + 12 * $sample + 11}]
        set register [register_named "u_dac_registers.dac_data\[$bit\]"]
        set gate [behind_buffers [pin_net $register D]]
        expect_master $gate AND2x*
        set pin ""
        foreach candidate {A B} {
            if {[behind_buffers [pin_net $gate $candidate]] eq $lane_inst} {
                set pin $candidate
            }
        }
        if {$pin eq ""} {
            error "no input of [$gate getName] comes from u_lane$lane"
        }
        lassign [$register getLocation] register_x register_y
        set best {}
        foreach entry $strip_xors {
            lassign $entry xor x y
            if {[dict exists $::used_spares [$xor getName]]} {
                continue
            }
            set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $xor]
            }
        }
        set xor [spare [[lindex $best 1] getName]]
        set sample_net [new_net dac_offset_$bit]
        connect $xor A [pin_net $gate $pin]
        connect $xor Y $sample_net
        connect $gate $pin $sample_net
        lappend flipped [list $xor $lane $register_x]
    }
}

# OFFSET TO THE STRIP
# The register file drives one buffer, which feeds a buffer in the strip over each pair of lanes.
set offset_north [new_net ctrl_offset_north]
set gate [spare spare_28_buf_0]
connect $gate A $offset
connect $gate Y $offset_north
foreach side {west east} lanes {{0 1} {2 3}} {
    set xors {}
    foreach entry $flipped {
        if {[lindex $entry 1] in $lanes} {
            lappend xors [lindex $entry 0]
        }
    }
    set middle [expr {[tcl::mathop::+ {*}[lmap xor $xors { lindex [$xor getLocation] 0 }]] / [llength $xors]}]
    set best {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_buf_\d+$} [$inst getName]] && ![dict exists $::used_spares [$inst getName]]} {
            lassign [$inst getLocation] x y
            if {$y > [lindex [[[$block findInst u_lane0] getBBox] yMax]]} {
                set distance [expr {abs($x - $middle)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance [$inst getName]]
                }
            }
        }
    }
    set buffer [spare [lindex $best 1]]
    set side_net [new_net ctrl_offset_$side]
    connect $buffer A $offset_north
    connect $buffer Y $side_net
    foreach xor $xors {
        connect $xor B $side_net
    }
}

# STITCH REPORT
# The chain that now holds the OFFSET register is one longer. It is followed from the register to
# its scan output, through buffers and inverters to the next scan input or scan output at each step.
proc next_scan_stage {net} {
    set found {}
    set frontier [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        foreach bterm [$current getBTerms] {
            if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                set output [pin_net $inst Y]
                if {![dict exists $seen [$output getName]]} {
                    dict set seen [$output getName] 1
                    lappend frontier $output
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] scan stages follow net [$net getName]"
    }
    return [lindex $found 0]
}

set net $offset_n
set output ""
for {set step 0} {$step < 2000 && $output eq ""} {incr step} {
    lassign [next_scan_stage $net] kind stage
    if {$kind eq "port"} {
        set output $stage
    } else {
        set net [pin_net $stage QN]
    }
}
if {$output eq ""} {
    error "no scan output follows the OFFSET register"
}
set source [open build/modulator/scan_chains.rpt]
set report [open $change_dir/scan_chains.rpt w]
set grown 0
foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^(\S+) (scan_in\[\d+\]) (\S+) (\d+) (.*)$} $line -> clock input chain_output length rest]
        && $chain_output eq $output} {
        set line "$clock $input $chain_output [expr {$length + 1}] $rest"
        incr grown
    }
    puts $report $line
}
close $source
close $report
if {$grown != 1} {
    error "$output is on $grown lines of the base stitch report"
}
puts "change: the OFFSET register joins the chain to $output"

# PATHS
proc report_change_paths {file} {
    set corners [lmap corner [sta::corners] { $corner name }]
    report_checks -path_delay max -corner [lindex $corners 0] -through [get_pins spare_28_flop_0/QN] \
        -group_path_count 3 -fields {slew cap} -digits 1 > $file
    report_checks -path_delay max -corner [lindex $corners 0] -to [get_pins spare_28_flop_0/D] \
        -group_path_count 3 -fields {slew cap} -digits 1 >> $file
    foreach corner $corners {
        report_checks -path_delay min -corner $corner -through [get_pins spare_28_flop_0/QN] \
            -group_path_count 3 -fields {slew cap} -digits 1 >> $file
        report_checks -path_delay min -corner $corner -to [get_pins spare_28_flop_0/D] \
            -group_path_count 3 -fields {slew cap} -digits 1 >> $file
    }
    set sign_bits {}
    foreach lane {0 1 2 3} {
        foreach sample {0 1 2 3} {
            lappend sign_bits [get_pins [format {u_dac_registers.dac_data\[%d\]$*/D} [expr {48 * $lane + 12 * $sample + 11}]]]
        }
    }
    report_checks -path_delay max -corner [lindex $corners 0] -to $sign_bits \
        -group_path_count 16 -endpoint_path_count 1 -format end -digits 1 >> $file
    foreach corner $corners {
        report_checks -path_delay min -corner $corner -to $sign_bits \
            -group_path_count 16 -endpoint_path_count 1 -format end -digits 1 >> $file
    }
}
