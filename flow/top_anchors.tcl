# Exception queue anchors

# Fix the queue's output side by its pins before global placement
# Left to itself, the placer put the queue in the north strip, 200 um from exq_ready on the south edge, and the
# ready path to the output register missed setup by 72 ps. A region for the queue made the placer diverge
# (GPL-0305). The output register, valid, read pointer and count are therefore fixed in the column east of pipe 3
# above the pins, so that the placer draws the ready logic to them. flow/after_global_place.tcl frees them.
source $::env(FLU_PARAMETERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(pipe_size) pipe_width pipe_height
lassign $::floorplan(core) core_x0 core_y0 core_x1 core_y1
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.270 * $dbu)}]
set origin_x [expr {round($core_x0 * $dbu)}]
set origin_y [expr {round($core_y0 * $dbu)}]
set x0 [expr {round(([lindex $::floorplan(pipe_x) 3] + $pipe_width + 2 * $::floorplan(halo)) * $dbu)}]
set x0 [expr {$origin_x + ($x0 - $origin_x + $site - 1) / $site * $site}]
set x1 [expr {round(($core_x1 - $::floorplan(halo)) * $dbu)}]
set y [expr {$origin_y + (round([lindex $::floorplan(pipe_y) 0] * $dbu) - $origin_y + $row - 1) / $row * $row}]

set anchors {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pattern {u_exq.exq_data* u_exq.read_place* u_exq.stored*} {
        if {[string match $pattern $name]} {
            lappend anchors $inst
            break
        }
    }
}
set valid [$block findInst {u_exq.exq_valid$_SDFF_PN0_}]
if {$valid eq "NULL"} {
    error "anchors: no u_exq.exq_valid register"
}
if {[llength $anchors] < 100} {
    error "anchors: [llength $anchors] flops of the exception queue's output side found"
}

# Fill the column row by row from the south
set x $x0
foreach inst $anchors {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x1} {
        set x $x0
        incr y $row
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [expr {($width + $site - 1) / $site * $site}]
}
puts [format "anchors: %d flops of the exception queue fixed up to y = %.2f um" [llength $anchors] \
    [expr {double($y + $row) / $dbu}]]

# Fix the valid register two thirds of the way up the column
# The specification clears it straight from rst_n, whose pin is west of the north edge's middle, 632 um away from the
# column's south end. That path has about 394 ps after the port budget, the clock's spread and setup, and it took
# 388 to 441 ps on top runs 25 to 27 (-27.6 to -52.2 ps at SS after routing). Its other inputs have room: exq_ready
# comes from the south edge below the column with 550 ps of budget, and its output pin has 550 ps too, so about 114 um
# up the column cuts the reset path to about 506 um and leaves those two paths about 120 um of wire each.
set valid_y [expr {$origin_y + (round(([lindex $::floorplan(pipe_y) 0] + 2.0 / 3 * $pipe_height) * $dbu) - $origin_y) / \
    $row * $row}]
$valid setLocation $x0 $valid_y
$valid setPlacementStatus FIRM
puts [format "anchors: u_exq.exq_valid fixed at (%.2f, %.2f) um" [expr {double($x0) / $dbu}] \
    [expr {double($valid_y) / $dbu}]]
