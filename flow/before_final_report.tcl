# Before the final report

# Rename every net that has the name of an instance
# OpenSTA reads a SPEF node NAME:1 as a pin of instance NAME when both exist, and drops that net's inner nodes, so
# such a net would lose its parasitics in sign-off and flat timing. Clock and repair scripts name a buffer's output
# net after the buffer.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
    incr renamed
}
puts "final: $renamed nets renamed apart from their instances"
