# APB RESET FIX IN METAL
# A request leaves IDLE or WAIT only while the access phase stands: launch becomes
# launch & psel & penable, on one spare group beside the bridge. The loads of launch move to the
# new term and those of its inverse to the new inverse; the inverter of launch stays and feeds the
# new gate. The nets and pins come from the count (scripts/eco_count_a3.py).
set block [ord::get_db_block]
source $::env(CHANGE_NETS)
set found $::change_nets
if {[dict get $found verdict] ne "metal"} {
    error "the change does not fit one spare group"
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "a2 has no net $name"
    }
    return $net
}

proc cell_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "a2 has no cell $name"
    }
    return $inst
}

foreach literal {launch launch_n psel penable} {
    set $literal [net_named [dict get $found $literal]]
}
set inverter [cell_named [dict get $found inverter]]
if {[pin_net $inverter A] ne $launch || [pin_net $inverter Y] ne $launch_n} {
    error "[$inverter getName] is not the inverter of [$launch getName]"
}

# PATHS BEFORE
# Hold from the bus inputs into the request, the state and the request gate's enable, and the
# request crossing's bound, on a2's routed wires.
set bridge_points [get_pins {u_apb_bridge.request$*/D u_apb_bridge.state*/D u_apb_bridge.u_request_gate.u_icg/ENA}]
proc report_bridge_paths {file points} {
    set corners [lmap corner [sta::corners] { $corner name }]
    report_checks -path_delay max -corner [lindex $corners 0] -from [get_pins {u_apb_bridge.request$*/CLK}] \
        -group_path_count 2 -fields {slew cap} -digits 1 > $file
    foreach corner $corners {
        report_checks -path_delay min -corner $corner -from [get_ports {apb_psel apb_penable}] -to $points \
            -group_path_count 8 -endpoint_path_count 1 -fields {slew cap} -digits 1 >> $file
    }
}
report_bridge_paths $change_dir/bridge_paths_before.rpt $bridge_points

# TERM
set phase_n [new_net a3_access_phase_n]
set launch_next [new_net a3_launch]
set launch_next_n [new_net a3_launch_n]
set change_cells {}

set gate [spare [dict get $found nand]]
connect $gate A $psel
connect $gate B $penable
connect $gate Y $phase_n
lappend change_cells $gate

set gate [spare [dict get $found nor]]
connect $gate A $launch_n
connect $gate B $phase_n
connect $gate Y $launch_next
lappend change_cells $gate

set gate [spare [dict get $found inv]]
connect $gate A $launch_next
connect $gate Y $launch_next_n
lappend change_cells $gate

# MOVED PINS
foreach {loads net} [list [dict get $found launch_loads] $launch_next [dict get $found launch_n_loads] $launch_next_n] {
    foreach load $loads {
        lassign $load name pin
        set inst [cell_named $name]
        set before [pin_net $inst $pin]
        connect $inst $pin $net
        puts "change: $name/$pin moved from [$before getName] to [$net getName]"
    }
}
if {[llength [lmap iterm [$launch getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]] != 1} {
    error "[$launch getName] keeps loads other than its inverter"
}

# The bus inputs run far from the port buffers; they only gain the new gate.
set ::keep_wires [list [$psel getName] [$penable getName]]

# SCAN
# No register is added, so the chains are a2's.
file copy -force $base_dir/scan_chains.rpt $change_dir/scan_chains.rpt

proc report_change_paths {file} {
    report_bridge_paths $file $::bridge_points
    set outputs [get_pins [lmap name [lsort [dict keys $::used_spares]] { format %s/Y $name }]]
    foreach corner [lmap corner [sta::corners] { $corner name }] {
        report_checks -path_delay min -corner $corner -through $outputs \
            -group_path_count 4 -fields {slew cap} -digits 1 >> $file
    }
}
