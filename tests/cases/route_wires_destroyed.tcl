# The lane's routed database with the wires of its first two signal nets of three pins or more
# taken off, so that each is open.
read_db $::env(GOOD_ROUTE)
set block [ord::get_db_block]
set damaged 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 3} {
        odb::dbWire_destroy [$net getWire]
        puts "wires taken off net [$net getName]"
        incr damaged
        if {$damaged == 2} {
            break
        }
    }
}
write_db $::env(DAMAGED_ROUTE)
