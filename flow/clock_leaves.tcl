# Clock leaf drivers that stand away from their registers

# Move each leaf driver that stands more than limit_um from the centre of its registers onto that centre
# A leaf net is a clock net driven by a buffer whose loads are register clock pins and the tree builder's dummy loads
# (cells whose outputs drive nothing). On the first route of top run 20 the tree builder had left the driver of one
# leaf of the miss arbiter's gated clock 78.8 um from its five winner registers (six other leaves 45 to 60 um), and
# once the ECO's second route had laid that wire again, sign-off read 63.9 ps of clock slew at those registers at TT
# (60 allowed; top run 21). Moved onto its registers, the driver takes the distance on its input, which drives one
# buffer pin instead of the registers. A dummy load moves with its driver, so that the leaf keeps the load that the
# tree was balanced for. The driver is only placed there; the caller legalizes it, and the incremental global route
# gives its nets new guides. Fixed drivers (the register taps) are left and named. Returns the moved instances.
proc move_far_leaf_drivers {block limit_um} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set moved {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks 0
        set sum_x 0.0
        set sum_y 0.0
        set registers_only 1
        set dummies {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $inst
                continue
            }
            if {[dummy_load $inst]} {
                lappend dummies $inst
                continue
            }
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] ne "CLK" || [$master isBlock] ||
                [string match ICG* [$master getName]]} {
                set registers_only 0
                break
            }
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr sinks
        }
        if {$driver eq "" || !$registers_only || $sinks == 0 || [llength [$net getBTerms]] > 0} continue
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        set box [$driver getBBox]
        set centre_x [expr {$sum_x / $sinks}]
        set centre_y [expr {$sum_y / $sinks}]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) +
            abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)) / $dbu}]
        if {$distance <= $limit_um} continue
        if {[$driver isFixed]} {
            puts [format "clock leaves: %s is fixed, %.1f um from its %d registers, left" [$driver getName] \
                $distance $sinks]
            continue
        }
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {round($centre_x - $width / 2.0)}]
        set y [expr {round($centre_y - $height / 2.0)}]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        lappend moved $driver
        foreach dummy $dummies {
            set x [expr {$x + $width}]
            $dummy setLocation $x $y
            $dummy setPlacementStatus PLACED
            set width [[$dummy getMaster] getWidth]
            lappend moved $dummy
        }
        puts [format "clock leaves: %s moved %.1f um onto its %d registers (%s, %d dummy loads)" [$driver getName] \
            $distance $sinks [$net getName] [llength $dummies]]
    }
    puts "clock leaves: [llength $moved] leaf drivers and dummy loads moved"
    return $moved
}

# Whether an instance is a dummy load: a cell with an input on a clock net and no output connected
proc dummy_load {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        incr outputs
        if {[$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}
