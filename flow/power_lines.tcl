# Power lines between reserved tracks

# Straps on the reserved layer are pairs of minimum-width lines on the first and third free track of a period.
# pdngen cannot place a via where a minimum-width line meets a narrow shape, because it fits the enclosures inside
# the crossing. In the partition this script draws the M6 lines, their vias to M5 and the supply pins itself. At the
# top it adds the vias between the M7 lines and the partitions' M6 pins.
source $::env(FLU_PARAMETERS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer $::env(FLU_RESERVED_LAYER)]
set half [expr {[$layer getWidth] / 2}]
set track [expr {round(0.064 * $dbu)}]
set period [expr {4 * $track}]
set first_track [expr {round(0.016 * $dbu)}]
set strap_pitch [expr {round($::floorplan(strap_pitch) * $dbu)}]
lassign [lmap value $::floorplan(core) {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1

# Special-wire boxes of a net on one layer, as {x0 y0 x1 y1}
proc net_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Supply pin shapes of placed blocks on one layer
proc block_pin_boxes {net layer_name} {
    set boxes {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq $layer_name} {
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $boxes
}

# Place a via at the centre of every crossing between lines and boxes
proc add_vias {swire via lines boxes} {
    set count 0
    foreach line $lines {
        lassign $line lx0 ly0 lx1 ly1
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            set x0 [expr {max($lx0, $bx0)}]
            set x1 [expr {min($lx1, $bx1)}]
            set y0 [expr {max($ly0, $by0)}]
            set y1 [expr {min($ly1, $by1)}]
            if {$x0 >= $x1 || $y0 >= $y1} continue
            odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
            incr count
        }
    }
    return $count
}

# Draw the partition's lines and connect them to the M5 straps
if {$::floorplan(level) eq "pipe"} {
    set via [$tech findVia VIA56]
    set reserved [expr {$first_track + $period * (($core_y0 - $first_track) / $period + 1)}]
    foreach net_name {VDD VSS} shift {0 1} {
        set net [$block findNet $net_name]
        set swire [odb::dbSWire_create $net ROUTED]
        set lines {}
        for {set base [expr {$reserved + $shift * $period}]} {$base + $period < $core_y1} {incr base $strap_pitch} {
            foreach offset [list $track [expr {3 * $track}]] {
                set centre [expr {$base + $offset}]
                set line [list $core_x0 [expr {$centre - $half}] $core_x1 [expr {$centre + $half}]]
                odb::dbSBox_create $swire $layer {*}$line STRIPE
                lappend lines $line
            }
        }
        set vias [add_vias $swire $via $lines [net_boxes $net M5]]
        if {!$vias} {
            error "power: no via from M6 to M5 on $net_name"
        }

        # Make the lines the supply pins
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
        }
        $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        $bterm setSpecial
        set pin [odb::dbBPin_create $bterm]
        foreach line $lines {
            odb::dbBox_create $pin $layer {*}$line
        }
        $pin setPlacementStatus FIRM
        puts "power: [llength $lines] M6 lines and $vias vias on $net_name, pins on M6"
    }
}

# Connect the top's M7 lines to the partitions' M6 pins
if {$::floorplan(level) eq "top"} {
    set via [$tech findVia VIA67]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set lines {}
        foreach box [net_boxes $net M7] {
            lassign $box x0 y0 x1 y1
            if {$x1 - $x0 == 2 * $half} {
                lappend lines $box
            }
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set vias [add_vias $swire $via $lines [block_pin_boxes $net M6]]
        if {!$vias} {
            error "power: no via from the M7 lines to the partition pins on $net_name"
        }
        puts "power: $vias vias from [llength $lines] M7 lines to partition pins on $net_name"
    }
}
