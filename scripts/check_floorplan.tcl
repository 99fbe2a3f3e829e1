source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

set level $::env(LEVEL)
set faults 0

proc pass {check text} {
    puts [format "PASS  %-13s %s" $check $text]
}

proc fail {check text} {
    puts [format "FAIL  %-13s %s" $check $text]
    incr ::faults
}

# TARGETS
# The top has no utilization target, as its partitions fill most of it. The keep-outs are the
# margins east and west, then north and south, that tap insertion clears around each macro or block.
set targets [dict create \
    lane      {target_utilization 0.54 signal_layer M5 supply_layer M5 keep_out {2.0 1.0}} \
    framing   {target_utilization 0.52 signal_layer M5 supply_layer M5 keep_out {2.0 1.0}} \
    modulator {target_utilization {}   signal_layer M7 supply_layer M9 keep_out {1.0 1.0}}]
dict with targets $level {}
set utilization_tolerance 0.01
set chain_limit 1000
set middle_tolerance 1.0

# UTILIZATION
# Taken at the floorplan, before placement adds port buffers and repairs.
read_kit_lefs
if {$target_utilization ne ""} {
    read_def $::env(FLOORPLAN_DEF)
    set core [[ord::get_db_block] getCoreArea]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / ($unit * $unit)}]
    set used [expr {[instance_area standard] + [instance_area tap] + [instance_area macro]}]
    set measured [expr {$used / $core_area}]
    if {abs($::utilization - $target_utilization) > 1e-6} {
        fail utilization [format "the flow plans %.1f%%, not %.1f%%" [expr {100 * $::utilization}] [expr {100 * $target_utilization}]]
    }
    set text [format "%.1f%% at the floorplan, target %.1f%% within %.1f points" \
        [expr {100 * $measured}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
    if {abs($measured - $target_utilization) > $utilization_tolerance} {
        fail utilization $text
    } else {
        pass utilization $text
    }
    ord::clear
    read_kit_lefs
}

# PLACED DESIGN
read_kit_liberty SS
read_def $::env(PLACED_DEF)
read_constraints func
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $unit}]

proc microns {value} {
    return [expr {double($value) / $::unit}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# KEEP-OUTS
# No row and no standard cell lies within the keep-out of a macro or block.
lassign $keep_out keep_x keep_y
set keep_x [expr {round($keep_x * $unit)}]
set keep_y [expr {round($keep_y * $unit)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $keep_x}]
    set y0 [expr {[$box yMin] - $keep_y}]
    set x1 [expr {[$box xMax] + $keep_x}]
    set y1 [expr {[$box yMax] + $keep_y}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend intruders "[$inst getName] by [$macro getName]"
        }
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            lappend intruders "row [$row getName] by [$macro getName]"
        }
    }
}
set text "[llength $macros] macros or blocks clear by [lindex $keep_out 0] um east and west, [lindex $keep_out 1] um north and south"
if {[llength $intruders]} {
    fail keep-out "[llength $intruders] cells or rows inside the keep-out, such as [lindex $intruders 0]"
} else {
    pass keep-out $text
}

# MACRO ORIENTATION
# The register file has all its pins on one edge. They face x_target when their mean lies on the
# same side of the macro's centre as x_target.
proc pins_face {macro x_target} {
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            set sum [expr {$sum + ([$rect xMin] + [$rect xMax]) / 2.0}]
            incr count
        }
    }
    set box [$macro getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    return [expr {$count > 0 && ($sum / $count - $centre) * ($x_target - $centre) > 0}]
}

# A west and an east macro, mirrored and unturned, with their pins towards the middle of x0 to x1.
proc check_macro_pair {label pair x0 x1} {
    if {[llength $pair] != 2} {
        fail orientation "$label has [llength $pair] macros, not 2"
        return
    }
    set middle [expr {($x0 + $x1) / 2}]
    set sorted [lsort -integer -index 1 [lmap macro $pair { list $macro [[$macro getBBox] xMin] }]]
    set ok 1
    foreach entry $sorted side {west east} orientation {MY R0} {
        set macro [lindex $entry 0]
        set box [$macro getBBox]
        if {[$box xMin] < $x0 || [$box xMax] > $x1} {
            fail orientation "[$macro getName] lies outside $label"
            set ok 0
        }
        if {[$macro getOrient] ne $orientation} {
            fail orientation "[$macro getName] on the $side side is [$macro getOrient], not $orientation"
            set ok 0
        }
        if {![pins_face $macro $middle]} {
            fail orientation "[$macro getName] on the $side side has its pins away from the middle of $label"
            set ok 0
        }
    }
    if {$ok} {
        pass orientation "$label: west macro MY, east macro R0, pins towards the middle"
    }
}

switch $level {
    lane {
        check_macro_pair "the lane" $macros [$die xMin] [$die xMax]
    }
    framing {
        set half [expr {([$die xMin] + [$die xMax]) / 2}]
        foreach stream {0 1} x0 [list [$die xMin] $half] x1 [list $half [$die xMax]] {
            set pair {}
            foreach macro $macros {
                if {[regexp {^g_stream\\?\[(\d+)\\?\]} [$macro getName] -> owner] && $owner == $stream} {
                    lappend pair $macro
                }
            }
            check_macro_pair "the half of stream $stream" $pair $x0 $x1
        }
    }
    modulator {
        set turned {}
        foreach macro $macros {
            if {[$macro getOrient] ne "R0"} {
                lappend turned [$macro getName]
            }
        }
        if {[llength $turned]} {
            fail orientation "partitions placed turned or mirrored: $turned"
        } else {
            pass orientation "[llength $macros] partitions placed unturned"
        }
    }
}

# CHANNELS
# Two partitions that face each other across open core, with no third between them, leave a
# channel as wide as the gap between their facing edges.
proc facing_gap {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {min([$box_a yMax], [$box_b yMax]) > max([$box_a yMin], [$box_b yMin])} {
        set low [expr {min([$box_a xMax], [$box_b xMax])}]
        set high [expr {max([$box_a xMin], [$box_b xMin])}]
        set strip [list $low [expr {max([$box_a yMin], [$box_b yMin])}] \
            $high [expr {min([$box_a yMax], [$box_b yMax])}]]
    } elseif {min([$box_a xMax], [$box_b xMax]) > max([$box_a xMin], [$box_b xMin])} {
        set low [expr {min([$box_a yMax], [$box_b yMax])}]
        set high [expr {max([$box_a yMin], [$box_b yMin])}]
        set strip [list [expr {max([$box_a xMin], [$box_b xMin])}] $low \
            [expr {min([$box_a xMax], [$box_b xMax])}] $high]
    } else {
        return ""
    }
    if {$high <= $low} {
        return ""
    }
    lassign $strip x0 y0 x1 y1
    foreach other $::macros {
        if {$other eq $a || $other eq $b} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return ""
        }
    }
    return [microns [expr {$high - $low}]]
}

if {$level eq "modulator"} {
    set channel_limit 12.0
    set channels {}
    foreach a $macros {
        foreach b $macros {
            if {[$a getName] >= [$b getName]} {
                continue
            }
            set gap [facing_gap $a $b]
            if {$gap ne ""} {
                lappend channels [list $gap [$a getName] [$b getName]]
            }
        }
    }
    set wide 0
    foreach channel [lsort -real -decreasing -index 0 $channels] {
        lassign $channel gap a b
        if {$gap > $channel_limit} {
            fail channels [format "the channel between %s and %s is %.2f um wide, over %.0f" $a $b $gap $channel_limit]
            incr wide
        }
    }
    if {![llength $channels]} {
        fail channels "no two partitions face each other"
    } elseif {!$wide} {
        lassign [lindex [lsort -real -decreasing -index 0 $channels] 0] gap a b
        pass channels [format "%d channels between partitions, the widest %.2f um between %s and %s (at most %.0f)" \
            [llength $channels] $gap $a $b $channel_limit]
    }
}

# PIN SIDES
proc pin_place {bterm} {
    set box [$bterm getBBox]
    set die $::die
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        set side inside
    }
    return [list $side [microns $x] [microns $y]]
}

proc ports_matching {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

# Every port of the patterns on one edge, optionally within x0 to x1; returns their x positions.
proc require_side {label patterns side {x0 {}} {x1 {}}} {
    set ports [ports_matching $patterns]
    set wrong {}
    set positions {}
    foreach bterm $ports {
        lassign [pin_place $bterm] found x y
        lappend positions $x
        if {$found ne $side || ($x0 ne "" && ($x < $x0 || $x > $x1))} {
            lappend wrong "[$bterm getName] ($found, x [format %.2f $x])"
        }
    }
    set where [expr {$x0 eq "" ? "" : [format " between x %.1f and %.1f um" $x0 $x1]}]
    if {[llength $ports] == 0} {
        fail pins "no port matches $patterns"
    } elseif {[llength $wrong]} {
        fail pins "[llength $wrong] of [llength $ports] $label pins off the $side edge$where, such as [lindex $wrong 0]"
    } else {
        pass pins "[llength $ports] $label pins on the $side edge$where"
    }
    return $positions
}

proc require_middle {port side} {
    set bterm [$::block findBTerm $port]
    lassign [pin_place $bterm] found x y
    set middle [expr {$::die_width / 2}]
    if {$found ne $side || abs($x - $middle) > $::middle_tolerance} {
        fail pins [format "%s is on the %s edge at x %.2f um, not at the middle of the %s edge (%.2f um)" \
            $port $found $x $side $middle]
    } else {
        pass pins [format "%s at the middle of the %s edge, x %.2f um" $port $side $x]
    }
}

set half_width [expr {$die_width / 2}]
switch $level {
    lane {
        require_side "lane word, alignment and configuration" {in_* align_* cfg_*} south
        require_side "sample" {out_*} north
        require_middle clk south
    }
    framing {
        require_side "stream 0" {s0_axis_*} south 0.0 $half_width
        require_side "stream 1" {s1_axis_*} south $half_width $die_width
        set previous {}
        foreach lane {0 1 2 3} {
            set positions [require_side "lane $lane word" [list xbar${lane}_*] north]
            if {[llength $previous] && [llength $positions]
                && [tcl::mathfunc::max {*}$previous] >= [tcl::mathfunc::min {*}$positions]} {
                fail pins "lane [expr {$lane - 1}] and lane $lane words are not in lane order from west to east"
            }
            set previous $positions
        }
        require_middle clk north
    }
    modulator {
        require_side "APB" {apb_* pclk presetn} west
        set stream_0 [require_side "stream 0" {s0_axis_*} south]
        set stream_1 [require_side "stream 1" {s1_axis_*} south]
        if {[tcl::mathfunc::max {*}$stream_0] >= [tcl::mathfunc::min {*}$stream_1]} {
            fail pins "stream 0 pins are not all west of stream 1 pins"
        }
        require_side "DAC" {dac_*} north
        require_middle clk south
    }
}

# SCAN CHAINS
# Registers are named as the layout names them, which escapes brackets.
proc layout_name {cell} {
    return [[sta::sta_to_db_inst $cell] getName]
}

set clocks_of [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict lappend clocks_of [layout_name $cell] [get_name $clock]
    }
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none {}]
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction
            && [$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

# A chain is traced back from its scan output, through buffers, scan flops and partition copies, to
# a scan input. Returns that input, the flops from first to last and the partition copies passed.
# The flops inside a partition are held to the limits by the partition's own check.
proc trace_chain {output} {
    set net [[$::block findBTerm $output] getNet]
    set flops {}
    set copies {}
    set seen [dict create]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return [list $driver [lreverse $flops] $copies]
        }
        if {$kind eq "none"} {
            return [list "" {} {} "net [$net getName] has no driver"]
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {[dict exists $seen [$inst getName]]} {
            return [list "" {} {} "[$inst getName] is passed twice"]
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
            lappend copies "[$inst getName] chain $index"
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        } elseif {[$master findMTerm SI] ne "NULL"} {
            lappend flops [$inst getName]
            set net [[$inst findITerm SI] getNet]
        } elseif {[llength [signal_iterms $inst INPUT]] == 1 && [llength [signal_iterms $inst OUTPUT]] == 1} {
            set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
        } else {
            return [list "" {} {} "the chain stops at [$inst getName]/$pin"]
        }
    }
    return [list "" {} {} "a flop on it has an open scan input"]
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^scan_in\[\d+\]$} $name]} {
        lappend inputs $name
    } elseif {[regexp {^scan_out\[\d+\]$} $name]} {
        lappend outputs $name
    }
}
set outputs [lsort -dictionary $outputs]
set on_chain [dict create]
set chain_faults {}
set own_chains [dict create]
set longest 0
foreach output $outputs {
    lassign [trace_chain $output] input flops copies problem
    regexp {\[(\d+)\]} $output -> index
    if {$input eq ""} {
        lappend chain_faults "$output: $problem"
        continue
    }
    if {$input ne "scan_in\[$index\]"} {
        lappend chain_faults "$output starts at $input"
    }
    if {[llength $flops] > $chain_limit} {
        lappend chain_faults "$output holds [llength $flops] flops, over $chain_limit"
    }
    set longest [expr {max($longest, [llength $flops])}]
    if {[llength $copies] > 1 || ([llength $copies] == 1 && [llength $flops])} {
        lappend chain_faults "$output runs through more than one partition copy or level: $copies"
    }
    if {[llength $copies] == 0 && [llength $flops] == 0} {
        lappend chain_faults "$output holds no flop"
    }
    set domains {}
    foreach flop $flops {
        if {[dict exists $on_chain $flop]} {
            lappend chain_faults "$flop lies on [dict get $on_chain $flop] and $output"
        }
        dict set on_chain $flop $output
        if {[dict exists $clocks_of $flop]} {
            lappend domains {*}[dict get $clocks_of $flop]
        } else {
            lappend domains none
        }
    }
    set domains [lsort -unique $domains]
    if {"none" in $domains} {
        lappend chain_faults "$output holds flops that no clock reaches"
    } elseif {[llength $domains] > 1} {
        lappend chain_faults "$output mixes clock domains $domains"
    }
    if {[llength $flops]} {
        dict lappend own_chains [lindex $domains 0] $output
    }
}

# A spare flop that no change has used has D, SI and SE on a low tie cell and stays off the chains.
# Once a change uses it, it must join a chain like any other flop.
proc unused_spare {inst} {
    foreach pin {D SI SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return 0
        }
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind ne "pin" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Flops with an asynchronous clear or preset have no scan twin in the kit; only the reset
# synchronizers use them, and they stay off the chains.
set async_flops [lsort -unique [lmap pin [all_registers -async_pins] { layout_name [get_cells -of_objects $pin] }]]
set off_chain 0
set unscanned {}
set spares {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [dict exists $on_chain $name]} {
        continue
    }
    if {$name in $async_flops && [[$inst getMaster] findMTerm SI] eq "NULL"} {
        lappend unscanned $name
        continue
    }
    if {[unused_spare $inst]} {
        lappend spares $name
        continue
    }
    incr off_chain
    set example $name
}
if {$off_chain} {
    lappend chain_faults "$off_chain flops on no chain, such as $example"
}
if {[llength $inputs] != [llength $outputs]} {
    lappend chain_faults "[llength $inputs] scan inputs against [llength $outputs] scan outputs"
}
dict for {clock ports} $::scan_chains {
    set planned [llength [lindex $ports 0]]
    set found [expr {[dict exists $own_chains $clock] ? [llength [dict get $own_chains $clock]] : 0}]
    if {$found != $planned} {
        lappend chain_faults "$found chains of $clock, the flow plans $planned"
    }
}

if {[llength $chain_faults]} {
    foreach fault [lrange $chain_faults 0 9] {
        fail scan $fault
    }
} else {
    set text "[llength $outputs] chains for [llength $outputs] port pairs, [dict size $on_chain] flops, at most $longest a chain, one clock domain and one level each"
    if {[llength $unscanned]} {
        append text ", [llength $unscanned] reset synchronizer flops off the chains"
    }
    if {[llength $spares]} {
        append text ", [llength $spares] unused spare flops off the chains"
    }
    pass scan $text
}

# ROUTING LAYERS
proc layer_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

lassign [split $::routing_layers -] lowest highest
if {[layer_level $lowest] < [layer_level M1] || [layer_level $highest] > [layer_level $signal_layer]} {
    fail layers "the flow routes signals on $::routing_layers, beyond M1 to $signal_layer"
} else {
    pass layers "the flow routes signals on $::routing_layers, within M1 to $signal_layer"
}

set wrong_signal {}
set supply_layers [dict create VDD {} VSS {}]
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                dict lappend supply_layers [$bterm getName] $layer
            } elseif {[layer_level $layer] < [layer_level $lowest] || [layer_level $layer] > [layer_level $highest]} {
                lappend wrong_signal "[$bterm getName] on $layer"
            }
        }
    }
}
if {[llength $wrong_signal]} {
    fail layers "[llength $wrong_signal] signal pins outside $::routing_layers, such as [lindex $wrong_signal 0]"
} else {
    pass layers "signal pins within $::routing_layers"
}

# The grid also leaves small pins where its rails meet the edge. The parent connects to the pins
# of the highest layer, which must be the supply layer.
dict for {net layers} $supply_layers {
    set layers [lsort -unique $layers]
    set top 0
    foreach layer $layers {
        set top [expr {max($top, [layer_level $layer])}]
    }
    if {$top != [layer_level $supply_layer]} {
        fail layers "the $net pins reach routing level $top, not $supply_layer"
    } else {
        pass layers "the $net pins reach $supply_layer ([join $layers {, }])"
    }
}

# A partition keeps its grid at or below its supply layer, so that the top's straps can cross it.
set highest_supply 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                set highest_supply [expr {max($highest_supply, [$layer getRoutingLevel])}]
            }
        }
    }
}
if {$highest_supply > [layer_level $supply_layer]} {
    fail layers "the supply grid reaches routing level $highest_supply, above $supply_layer"
} else {
    pass layers "the supply grid stays at or below $supply_layer"
}

# VERDICT
if {$faults} {
    error "floorplan check of $level: $faults faults"
}
puts "floorplan check of $level: every target met"
