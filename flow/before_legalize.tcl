# Before legalization

# Pad every cell with five or more signal pins by one site each side
set padded {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![string match CORE* [$master getType]]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= 5} {
            lappend padded [$master getName]
        }
    }
}
if {![llength $padded]} {
    error "padding: no master with five or more signal pins"
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: one site each side of [llength $padded] masters"

# Connect the supplies of cells added since the last stage
global_connect
