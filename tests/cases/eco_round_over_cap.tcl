# Round script of the ECO stage that swaps 600 logic cells of the lane to SLVT, past the cap of 4%
# of its 13,510 instances, so that the stage must stop before it writes a database.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$count >= 600 || [$inst isDoNotTouch] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER)} $master]} {
        continue
    }
    set variant [vt_variant $master SL]
    if {$variant ne ""} {
        replace_cell [$inst getName] $variant
        incr count
    }
}
puts "case: $count cells swapped to SLVT"
