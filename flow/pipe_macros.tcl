# Partition macros

source $::env(FLU_PARAMETERS)
set block [ord::get_db_block]
set halo [expr {round($::floorplan(halo) * [$block getDbUnitsPerMicron])}]

# Place each way's banks facing the slice channel, bank 0 mirrored
# The action pair sits over the result pins in the same arrangement.
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set width [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
    set way_bank {g_way\\?\[(\d+)\\?\]\.u_way\.u_bank([01])\.u_ram$}
    if {[$master getName] eq "fakeram_256x128" && [regexp $way_bank $name -> way bank]} {
        set x [expr {$::floorplan(slice_origin) + $way * $::floorplan(slice_width)}]
        set y $::floorplan(way_y)
    } elseif {[$master getName] eq "fakeram_256x64" && [regexp {u_action\.u_bank([01])\.u_ram$} $name -> bank]} {
        set x $::floorplan(action_x)
        set y $::floorplan(action_y)
    } else {
        continue
    }
    if {$bank == 0} {
        set orientation MY
    } else {
        set x [expr {$x + $width + $::floorplan(channel)}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo 0
    incr placed
}

set expected [expr {2 * $::floorplan(ways) + 2}]
if {$placed != $expected} {
    error "macros: placed $placed of $expected macros"
}
puts "macros: $placed macros placed"
