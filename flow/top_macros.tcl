# Top macros

source $::env(FLU_PARAMETERS)
set block [ord::get_db_block]
set halo [expr {round($::floorplan(halo) * [$block getDbUnitsPerMicron])}]

# Place the partitions in a row over their pins, the default-action SRAM west of the centre with its pins facing
# east, and the stamp register files east of the centre with their pins facing west
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "flu_pipe" && [regexp {^u_pipe(\d)$} $name -> pipe]} {
        set location [list [lindex $::floorplan(pipe_x) $pipe] $::floorplan(pipe_y)]
        set orientation R0
    } elseif {$master eq "fakeram7_256x32" && [string match *u_default* $name]} {
        set location [list $::floorplan(default_x) $::floorplan(default_y)]
        set orientation MY
    } elseif {$master eq "fakeregfile_128x64" && [regexp {u_stamp([01])} $name -> stamp]} {
        set location [list [lindex $::floorplan(stamp_x) $stamp] $::floorplan(stamp_y)]
        set orientation R0
    } else {
        continue
    }
    place_macro -macro_name $name -location $location -orientation $orientation
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo 0
    incr placed
}

if {$placed != 7} {
    error "macros: placed $placed of 7 macros"
}
puts "macros: $placed macros placed"
