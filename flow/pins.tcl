# Pin placement helpers

source $::env(FLU_PARAMETERS)

# Ports matching each pattern in turn, bits in ascending order
proc ordered_ports {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> bit index]} {
                lappend group [list [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
            }
        }
        if {![llength $group]} {
            error "pins: no port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Snap a coordinate in um to the vertical pin layer's tracks
proc on_track {x} {
    set offset $::floorplan(track_offset)
    set pitch $::floorplan(track_pitch)
    return [format %.3f [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]]
}

# Place one pin on the south or north edge
proc edge_pin {name x edge} {
    lassign $::floorplan(die) x0 y0 x1 y1
    set y [expr {$edge eq "south" ? $y0 : $y1}]
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size {0.024 0.192} \
        -force_to_die_boundary
}

# Place pins in order at a fixed pitch from a first position
proc edge_row {names first pitch edge} {
    set index 0
    foreach name $names {
        edge_pin $name [expr {$first + $index * $pitch}] $edge
        incr index
    }
}

# Fail on any signal port left unplaced
proc check_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "pins: [llength $missing] ports unplaced, first [lindex $missing 0]"
    }
}
