# After global placement of the partition

# Move the reset register beside the rst_n pin
# The register drives the whole partition, so the placer pulls it to the middle of its loads, and the wire from the
# pin then ate the 200 ps that the partition's rst_n budget leaves. It goes to the top row of the way channel nearest
# the pin, ahead of scan stitching and legalization, and repair buffers its output instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set register [$block findInst {block_rst_n$_DFF_P_}]
if {$register eq "NULL"} {
    error "reset register: no block_rst_n"
}
set pin [[$block findBTerm rst_n] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
# Take the top row of the way channel nearest the pin
set halo [expr {round(1.08 * $dbu)}]
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box yMax] >= [$pin yMin] - 2 * $dbu} {
        lappend edges [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set edges [lsort -integer -index 0 $edges]
set spot ""
set best 0
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    set gap_x0 [expr {[lindex $west 1] + $halo}]
    set gap_x1 [expr {[lindex $east 0] - $halo}]
    if {$gap_x1 - $gap_x0 < 2 * $dbu} continue
    set distance [expr {abs(($gap_x0 + $gap_x1) / 2 - $pin_x)}]
    if {$spot eq "" || $distance < $best} {
        set row_height [expr {round(0.27 * $dbu)}]
        set spot [list $gap_x0 [expr {[lindex $west 2] - $row_height}]]
        set best $distance
    }
}
if {$spot eq ""} {
    error "reset register: no way channel along the north edge"
}
$register setLocation {*}$spot
puts "reset register: block_rst_n at ([join [lmap value $spot {expr {$value / double($dbu)}}] {, }]) um"

# Move the pin's port buffer along with it
# Left where the placer put it, the buffer can land in the channel on the other side of the pin, and the path then
# runs down one channel and up the next.
set port_loads [lmap iterm [[[$block findBTerm rst_n] getNet] getITerms] {$iterm getInst}]
if {[llength $port_loads] != 1 || ![string match BUF* [[[lindex $port_loads 0] getMaster] getName]]} {
    error "reset register: rst_n drives [llength $port_loads] cells, not one port buffer"
}
[lindex $port_loads 0] setLocation [expr {[lindex $spot 0] + round(1.08 * $dbu)}] [lindex $spot 1]
puts "reset register: port buffer [[lindex $port_loads 0] getName] beside it"

# Move each north output's port buffer to the top of the way channel nearest its pin
# The placer pulls a port buffer to the logic that drives it, in the south half, and the buffer then drives 90 to
# 160 um of wire past the macros to its pin: partition run 17 left 80 outputs over 250 ps at the pin, up to 408 ps,
# which upsizing on the routed layout brought down to 354 ps at best, since the wire itself is the resistance. With the
# buffer at the channel's top, the long wire ends at a cell input, which resizing repairs with repeaters.
set channels {}
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    set gap_x0 [expr {[lindex $west 1] + $halo}]
    set gap_x1 [expr {[lindex $east 0] - $halo}]
    if {$gap_x1 - $gap_x0 < 2 * $dbu} continue
    lappend channels [list $gap_x0 $gap_x1 [expr {[lindex $west 2] - round(0.27 * $dbu)}]]
}
set die_top [[$block getDieArea] yMax]

# Spot in the top row of the way channel nearest a point in x, for a cell of some width
proc channel_top {channels pin_x width} {
    set best ""
    foreach channel $channels {
        lassign $channel x0 x1 top
        set spot_x [expr {min(max($pin_x, $x0), $x1 - $width)}]
        set distance [expr {abs($spot_x - $pin_x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spot_x $top]
        }
    }
    return [lrange $best 1 2]
}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set box [$bterm getBBox]
    if {[$box yMax] < $die_top - $dbu} continue
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
        puts "port buffers: [$bterm getName] left, driven by [llength $drivers] cells and not by one port buffer"
        continue
    }
    set buffer [lindex $drivers 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [$buffer getLocation] x y
    if {abs($x - $pin_x) + abs([$box yMin] - $y) < 40 * $dbu} continue
    $buffer setLocation {*}[channel_top $channels $pin_x [[$buffer getMaster] getWidth]]
    incr moved
}
puts "port buffers: $moved north output buffers moved to the top of the nearest way channel"

# Move each north input's port buffer to the top of the way channel nearest its pin
# The placer pulls an input's port buffer to the logic that it drives, up to 170 um from the pin, and the top's driver
# then drives that wire inside the partition. The partition's view lumps the wire's capacitance at the pin and times
# it from an ideal edge there, so the top's timing through the view read such paths up to 10 ps better than flat
# timing. With the buffer at the channel's top, the wire behind the pin is short and the partition drives the rest.
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk rst_n}} continue
    set box [$bterm getBBox]
    if {[$box yMax] < $die_top - $dbu} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        puts "port buffers: [$bterm getName] left, with [llength $loads] loads and not one port buffer"
        continue
    }
    set buffer [lindex $loads 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [$buffer getLocation] x y
    if {abs($x - $pin_x) + abs([$box yMin] - $y) < 20 * $dbu} continue
    $buffer setLocation {*}[channel_top $channels $pin_x [[$buffer getMaster] getWidth]]
    incr moved
}
puts "port buffers: $moved north input buffers moved to the top of the nearest way channel"

source $::env(FLU_ROOT)/flow/after_global_place.tcl
