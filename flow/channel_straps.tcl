# M5 straps at the edges of the channels between SRAMs
# The core grid's 5.4 um pitch leaves one strap pair in each 10.6 um channel, so the rail ends next to the SRAMs
# sit up to 4.9 um from a strap. The tree's level-4 buffers stand there, and routed run 6 dropped 7.8 mV (1.12%)
# at one of them against the partition's 0.8% share. This script adds a strap pair 0.2 um inside each end of the
# channel's rails, with the same via stacks that pdngen put on its own straps, before the M6 lines are drawn.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set strap_width [expr {round(0.12 * $dbu)}]
set strap_step [expr {round(0.192 * $dbu)}]
set edge_gap [expr {round(0.2 * $dbu)}]
set widest_channel [expr {round(20.0 * $dbu)}]

# Channels: the gaps between horizontally neighbouring blocks, over the height they share
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set channels {}
foreach left $blocks {
    lassign $left lx0 ly0 lx1 ly1
    set best ""
    foreach right $blocks {
        lassign $right rx0 ry0 rx1 ry1
        set gap [expr {$rx0 - $lx1}]
        if {$gap <= 0 || $gap > $widest_channel} continue
        if {min($ly1, $ry1) <= max($ly0, $ry0)} continue
        if {$best eq "" || $rx0 < [lindex $best 0]} {
            set best [list $rx0 [expr {max($ly0, $ry0)}] [expr {min($ly1, $ry1)}]]
        }
    }
    if {$best ne ""} {
        lassign $best rx0 y0 y1
        lappend channels [list $lx1 $y0 $rx0 $y1]
    }
}
if {![llength $channels]} {
    error "channel straps: no channel between blocks found"
}

# The via stack that pdngen put where its M5 strap of a net crosses an M2 rail: {via dx dy} from the crossing
proc pdngen_stack {net} {
    set straps {}
    set rails {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M5"} { lappend straps $box }
            if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} { lappend rails $box }
        }
    }
    foreach strap $straps {
        foreach rail $rails {
            if {[$rail xMin] > [$strap xMin] || [$rail xMax] < [$strap xMax]} continue
            if {[$rail yMin] < [$strap yMin] || [$rail yMax] > [$strap yMax]} continue
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
            set stack {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    if {([$box xMin] + [$box xMax]) / 2 != $x || ([$box yMin] + [$box yMax]) / 2 != $y} continue
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    lappend stack $via
                }
            }
            if {[llength $stack] != 3} {
                error "channel straps: pdngen's stack on [$net getName] has [llength $stack] vias, not 3"
            }
            return $stack
        }
    }
    error "channel straps: no pdngen strap crosses a rail of [$net getName]"
}

# VSS lies west of VDD in pdngen's pairs, one step apart
set added 0
foreach net_name {VSS VDD} order {0 1} {
    set net [$block findNet $net_name]
    set stack [pdngen_stack $net]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1
        set rails {}
        set rx0 ""
        set rx1 ""
        foreach other [$net getSWires] {
            foreach box [$other getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
                if {[$box getWireShapeType] ne "FOLLOWPIN"} continue
                if {[$box xMin] < $cx0 || [$box xMax] > $cx1 || [$box yMin] < $cy0 || [$box yMax] > $cy1} continue
                lappend rails $box
                set rx0 [$box xMin]
                set rx1 [$box xMax]
            }
        }
        if {![llength $rails]} {
            error "channel straps: no $net_name rail in the channel at x [expr {$cx0 / double($dbu)}]"
        }
        set ys [lsort -integer [lmap rail $rails {$rail yMin}]]
        set y0 [expr {[lindex $ys 0] - $strap_width}]
        set y1 [expr {[lindex $ys end] + $strap_width}]
        # One pair beside each end of the rails
        set west [expr {$rx0 + $edge_gap + $order * $strap_step}]
        set east [expr {$rx1 - $edge_gap - $strap_width - (1 - $order) * $strap_step}]
        foreach x [list $west $east] {
            odb::dbSBox_create $swire $m5 $x $y0 [expr {$x + $strap_width}] $y1 STRIPE
            set centre [expr {$x + $strap_width / 2}]
            foreach rail $rails {
                set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
                foreach via $stack {
                    odb::dbSBox_create $swire $via $centre $y STRIPE
                }
            }
            incr added
        }
    }
}
puts "channel straps: $added M5 straps in [llength $channels] channels"
