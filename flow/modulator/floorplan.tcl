# OUTLINE
# Four lanes in a row under the north strip that holds the DAC registers, 10 um channels between
# them, and the framing partition centred on the south band. The outline follows the partitions'
# own outlines.
lassign [master_size lane] lane_width lane_height
lassign [master_size framing] framing_width framing_height
set side_margin 5.0
set lane_channel 10.0
set north_strip 8.0
set south_margin 4.0
set south_channel 11.3
set width [snap [expr {2 * $side_margin + 4 * $lane_width + 3 * $lane_channel}] $::outline_step_x]
set height [snap [expr {$south_margin + $framing_height + $south_channel + $lane_height + $north_strip}] \
    $::outline_step_y]
core_outline $width $height

# PARTITIONS
# Every copy of the lane is placed unturned, so that all four share one set of views.
set lane_y [snap [expr {$height - $north_strip - $lane_height}] $::outline_step_y]
set lane_x {}
foreach lane [macro_instances lane] {
    set x [snap [expr {$side_margin + [llength $lane_x] * ($lane_width + $lane_channel)}] $::outline_step_x]
    fix_macro $lane $x $lane_y R0
    lappend lane_x $x
}
set framing_x [snap [expr {($width - $framing_width) / 2.0}] $::outline_step_x]
set framing_y [snap $south_margin $::outline_step_y]
fix_macro [macro_instances framing] $framing_x $framing_y R0

set channel [expr {$lane_y - $framing_y - $framing_height}]
if {$channel > 12.0} {
    error [format "the channel under the lanes is %.2f um, over 12" $channel]
}
for {set index 1} {$index < [llength $lane_x]} {incr index} {
    set gap [expr {[lindex $lane_x $index] - [lindex $lane_x $index-1] - $lane_width}]
    if {$gap > 12.0} {
        error [format "the channel between lanes is %.2f um, over 12" $gap]
    }
}

# ROUTING LAYERS
set_routing_layers -signal $::routing_layers

# TAPS
insert_taps 1.0 1.0

# POWER GRID
# Rails on M1 and M2 and straps on M5 serve the top's own cells; M6 and M7 straps cross the
# partitions and reach their M5 supply pins; M8 and M9 carry power, with the supply pins on M9.
# The M6 to M7 and M8 to M9 vias get a wider cut pitch, as the default arrays break the deck's
# via spacing there. The partitions draw about 3 W/mm2, and at a 21.6 um pitch up to 4.5 mA ran
# along M8 to each M9 crossing, so M8 and M9, which hold no signals, are laid at 10.8 um.

# Sign-off draws each partition's current from the middle of its M5 supply pins, which run the
# partition's full height, and the regular M6 pitch had left up to 2.7 um of 0.12 um pin between
# that point and a strap. So a strap of each net crosses every partition within 0.35 um of its
# middle height. The grid generator drops a strap that comes closer than about 0.2 um to one of
# the other net, so added straps keep 0.216 um from their neighbours.
set strap_distance [expr {0.288 + 0.216}]
set taken {}
for {set y 0.5} {$y < $height} {set y [expr {$y + 5.4}]} {
    lappend taken [list VSS $y] [list VDD [expr {$y + 0.384}]]
}
set middle_straps {}
foreach block [concat [macro_instances lane] [macro_instances framing]] {
    set box [[[ord::get_db_block] findInst $block] getBBox]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    foreach net {VSS VDD} side {-1 1} {
        set served 0
        foreach strap $taken {
            if {[lindex $strap 0] eq $net && abs([lindex $strap 1] - $middle) <= 0.35} {
                set served 1
            }
        }
        for {set shift 0.0} {!$served && $shift <= 0.1} {set shift [expr {$shift + 0.008}]} {
            foreach direction [list $side [expr {-$side}]] {
                set y [expr {$middle + $direction * ($strap_distance / 2.0 + $shift)}]
                set clear 1
                foreach strap $taken {
                    if {abs([lindex $strap 1] - $y) < $strap_distance - 1e-6} {
                        set clear 0
                    }
                }
                if {$clear && !$served} {
                    lappend taken [list $net $y]
                    lappend middle_straps $net [format %.3f $y]
                    set served 1
                }
            }
        }
        if {!$served} {
            error [format "no room for a %s strap within 0.35 um of the middle of %s" $net $block]
        }
    }
}

connect_supplies
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
foreach {net offset} $middle_straps {
    add_pdn_stripe -grid core -layer M6 -nets $net -width 0.288 -pitch 5.4 -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lane framing} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M6}
pdngen

# PINS
# Pins are placed once the grid stands, so that none lands on a strap. APB enters from the west,
# streams from the south under their halves of the framing partition, and each lane's samples and
# scan chains leave north above it. The clock enters at the middle of the south edge with the core
# reset beside it. The framing chains take the south edge east of the framing partition. The top's
# three core chains spread west to east along the south edge, as their bands of flops do, and
# its APB chain joins the APB pins.
set middle [expr {$width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
constrain_pins bottom [expr {$middle - 10.0}] [expr {$middle + 10.0}] {rst_n}
constrain_pins bottom [expr {$framing_x + 1.0}] [expr {$middle - 1.0}] {s0_axis_*}
constrain_pins bottom [expr {$middle + 1.0}] [expr {$framing_x + $framing_width - 1.0}] {s1_axis_*}
constrain_pins left 1.0 [expr {$height - 1.0}] {pclk presetn apb_*}
foreach x $lane_x index {0 1 2 3} {
    set ports [list "dac_valid\[$index\]" "dac_frame\[$index\]"]
    for {set bit [expr {48 * $index}]} {$bit < 48 * ($index + 1)} {incr bit} {
        lappend ports "dac_data\[$bit\]"
    }
    for {set chain [expr {8 * $index}]} {$chain < 8 * ($index + 1)} {incr chain} {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    constrain_pins top $x [expr {$x + $lane_width}] $ports
}
set framing_chains {}
for {set chain 32} {$chain <= 37} {incr chain} {
    lappend framing_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set framing_east [expr {$framing_x + $framing_width}]
constrain_pins bottom [expr {$framing_east + 1.0}] [expr {$width - 1.0}] \
    [concat $framing_chains {scan_in[40]} {scan_out[40]}]
constrain_pins bottom [expr {$framing_x + 1.0}] [expr {$framing_east - 1.0}] {scan_in[39] scan_out[39]}
constrain_pins bottom 1.0 [expr {$framing_x - 1.0}] {scan_in[38] scan_out[38]}
constrain_pins left 1.0 [expr {$height - 1.0}] {scan_in[41] scan_out[41]}
constrain_pins right 1.0 [expr {$height - 1.0}] {scan_en test_mode}
place_pins -hor_layers M4 -ver_layers M5
