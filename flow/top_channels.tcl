# Channel blockages

# Keep the top's cells out of the channels between partitions
# Left free, the placer filled the channel west of pipe 3 with 4,900 cells of the update path and the exception
# queue, whose nets then all climbed a 10 um channel to the north strip. The blockages are soft, because a hard one
# also covers the end cells of the channel's rows and fails the placement check. The south strip and the north strip
# stay open.
source $::env(FLU_PARAMETERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(pipe_size) pipe_width pipe_height
set y0 [expr {round($::floorplan(pipe_y) * $dbu)}]
set y1 [expr {round(($::floorplan(pipe_y) + $pipe_height) * $dbu)}]
set count 0
foreach left [lrange $::floorplan(pipe_x) 0 end-1] right [lrange $::floorplan(pipe_x) 1 end] {
    set x0 [expr {round(($left + $pipe_width) * $dbu)}]
    set x1 [expr {round($right * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    incr count
}
if {$count != 3} {
    error "channels: $count channels found, 3 expected"
}
puts "channels: $count channels between partitions blocked for placement"
