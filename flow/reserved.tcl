# Reserved track blockages

# Block every reserved track with a minimum-width obstruction
# The track grid alone leaves wrong-way jogs and vias free to cross a reserved track, so each one also gets a
# routing obstruction over the whole die.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(FLU_RESERVED_LAYER)]
set half [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set grid [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set kept [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
set pitch [expr {([lindex [lsort -integer $kept] 1] - [lindex [lsort -integer $kept] 0])}]
set first [expr {[lindex [lsort -integer $kept] 0] - $pitch}]
set limit [expr {$horizontal ? [$die yMax] : [$die xMax]}]
set count 0
for {set centre $first} {$centre + $half <= $limit} {incr centre [expr {4 * $pitch}]} {
    if {$centre - $half < 0} continue
    set low [expr {$centre - $half}]
    set high [expr {$centre + $half}]
    if {$horizontal} {
        odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    } else {
        odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]
    }
    incr count
}
puts "reserved: $count [$layer getName] tracks blocked at pitch [expr {4 * $pitch / 1000.0}] um"
