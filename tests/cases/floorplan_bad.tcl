# Broken partition floorplan

# Turn bank 0 of way 0 to R0 and move req_ready to the north edge of a placed partition
read_db $::env(FLU_GOOD_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {g_way\\?\[0\\?\]\.u_way\.u_bank0\.u_ram$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
set die [$block getDieArea]
place_pin -pin_name req_ready -layer M5 -location [list 2.004 [expr {[$die yMax] / 1000.0}]] -pin_size {0.024 0.192} \
    -force_to_die_boundary
write_db $::env(FLU_BAD_DB)
puts "floorplan_bad: wrote $::env(FLU_BAD_DB)"
