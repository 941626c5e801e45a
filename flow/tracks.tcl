# Routing tracks

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Rebuild the reserved layer's grid without every fourth track
# Those tracks stay free of signal wire for chip-level nets. The grid keeps the kit's first track and pitch, and
# drops the tracks at index 0, 4, 8 and so on from the die origin, so neither router nor pin placer has them.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(FLU_RESERVED_LAYER)]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set grid [$block findTrackGrid $layer]
set along_x [$grid getGridX]
set along_y [$grid getGridY]
set routing [expr {$horizontal ? $along_y : $along_x}]
set crossing [expr {$horizontal ? $along_x : $along_y}]
odb::dbTrackGrid_destroy $grid

set grid [odb::dbTrackGrid_create $block $layer]
set first [lindex $routing 0]
set pitch [expr {[lindex $routing 1] - $first}]
set count [llength $routing]
for {set index 1} {$index < 4} {incr index} {
    set lines [expr {($count - $index + 3) / 4}]
    if {$horizontal} {
        $grid addGridPatternY [expr {$first + $index * $pitch}] $lines [expr {4 * $pitch}]
    } else {
        $grid addGridPatternX [expr {$first + $index * $pitch}] $lines [expr {4 * $pitch}]
    }
}
set crossing_pitch [expr {[lindex $crossing 1] - [lindex $crossing 0]}]
if {$horizontal} {
    $grid addGridPatternX [lindex $crossing 0] [llength $crossing] $crossing_pitch
} else {
    $grid addGridPatternY [lindex $crossing 0] [llength $crossing] $crossing_pitch
}
puts "tracks: [$layer getName] keeps [expr {$count - ($count + 3) / 4}] of $count tracks, first reserved at\
    [expr {$first / 1000.0}] um, every [expr {4 * $pitch / 1000.0}] um"
