# 2-WORD FRAME RATE IN METAL
# A stream's frame state leaves PRIME once the gearbox window fills at the next edge, in place of
# once it is full: ready | (loaded == 1 & available). Only the state logic's PRIME exit takes the
# new term; ready keeps its other loads. The nets and the input come from the count
# (scripts/eco_count.py), which finds them in a0's netlist by their function.
set block [ord::get_db_block]
source $::env(CHANGE_NETS)

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "a0 has no net $name"
    }
    return $net
}

set change_cells {}
foreach stream {0 1} {
    set found [dict get $::change_nets $stream]
    if {[dict get $found verdict] ne "metal"} {
        error "stream $stream's term does not fit one spare group"
    }
    set group [dict get $found group]
    foreach literal {ready available_n loaded0_n loaded1_n} {
        set $literal [net_named [dict get $found $literal]]
    }
    set exit_cell [$block findInst [dict get $found exit_cell]]
    set exit_pin [dict get $found exit_pin]
    if {$exit_cell eq "NULL" || [pin_net $exit_cell $exit_pin] ne $ready} {
        error "stream $stream: [dict get $found exit_cell]/$exit_pin does not take [$ready getName]"
    }

    # TERM
    # fill = loaded[0] & available; ready_next = ready | fill & ~loaded[1]
    set fill [new_net a2_stream${stream}_window_fill]
    set ready_next [new_net a2_stream${stream}_window_ready_next]

    set gate [spare ${group}_nor_0]
    connect $gate A $loaded0_n
    connect $gate B $available_n
    connect $gate Y $fill
    lappend change_cells $gate

    set gate [spare ${group}_ao_0]
    connect $gate A1 $ready
    connect $gate B1 $fill
    connect $gate B2 $loaded1_n
    connect $gate Y $ready_next
    lappend change_cells $gate

    connect $exit_cell $exit_pin $ready_next
    puts "stream $stream: [$exit_cell getName]/$exit_pin moved from [$ready getName] to [$ready_next getName] on $group"
}

# PATHS BEFORE ROUTING
# Every net is estimated from placement here, the new ones having no wires yet; the routed change
# is extracted again afterwards.
estimate_parasitics -placement
set placed_report $change_dir/change_paths_placed.rpt
file delete $placed_report
foreach corner [lmap corner [sta::corners] { $corner name }] {
    foreach check {max min} {
        if {$check eq "max" && $corner ne "SS"} {
            continue
        }
        report_checks -path_delay $check -corner $corner \
            -through [get_pins [lmap gate $change_cells { format %s/Y [$gate getName] }]] \
            -group_path_count 4 -fields {slew cap} -digits 1 >> $placed_report
    }
}

proc report_change_paths {file} {
    set outputs [get_pins [lmap name [lsort [dict keys $::used_spares]] { format %s/Y $name }]]
    set corners [lmap corner [sta::corners] { $corner name }]
    report_checks -path_delay max -corner [lindex $corners 0] -through $outputs \
        -group_path_count 4 -fields {slew cap} -digits 1 > $file
    foreach corner $corners {
        report_checks -path_delay min -corner $corner -through $outputs \
            -group_path_count 4 -fields {slew cap} -digits 1 >> $file
    }
}
