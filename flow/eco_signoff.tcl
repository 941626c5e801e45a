# Hold repair by SLVT swaps of capture clock drivers on the ECO's layout, timed as sign-off times it
#
# The ECO (flow/eco.tcl) times the top in mode flow with both corners in one session, where clk_cfg is defined at
# another point and its latency mixes the corners. Top run 20 therefore left one crossing from clk_cfg to clk 0.6 ps
# short of hold at FF at sign-off (u_axi.staged_data[127] to u_command.cp_data[127]), which the ECO's own timing did
# not show, while it showed misses of up to 10.8 ps at the slow corner that sign-off does not have. This stage loads
# the fast corner alone in mode func, with sign-off's clock definitions, on the ECO's database with the
# ECO's extraction. For each endpoint that misses hold, the driver of its capture clock pin takes its SLVT twin, which
# clocks the register a little earlier; the swap is taken back unless the endpoint gains and the corner's worst setup
# and hold slack do not fall below zero (or below where they were). The swaps keep every outline, pin and wire, and
# flow/eco_swap.tcl makes them on the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_swap.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(CORNERS) ne "fast"} {
    error "eco_signoff: load the fast corner alone, not '$::env(CORNERS)'"
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func

# Read the parasitics ahead of the constraints
# The port budgets start at the clock's mean arrival at the port registers, which the constraints take from the
# timer as they are read. Read before the parasitics, that mean lay 7.4 ps late at the fast corner on top run 22, so
# this stage timed exq_ready into the exception queue at +5.5 ps of hold where sign-off reads -2.0 ps.
set_propagated_clock [all_clocks]
read_spef -corner fast $::env(RESULTS_DIR)/5_route_eco.spef
read_sdc $::env(FLU_SDC)
set_propagated_clock [all_clocks]

source $::env(FLU_ROOT)/flow/slvt_twin.tcl
proc clock_driver {register} {
    foreach pin [get_pins -of_objects $register] {
        if {[get_name $pin] ne "CLK"} continue
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1} {
            return [get_cells -of_objects $driver]
        }
    }
    return ""
}
proc worst {kind} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

puts [format "eco_signoff: fast corner, setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
set setup_floor [expr {min(0.0, [worst max])}]
set hold_floor [expr {min(0.0, [worst min])}]
set swapped [dict create]
# Take the endpoints first, because a swap frees the path ends (OpenROAD aborted in get_property on top run 23)
set endpoints [lmap path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 \
    -endpoint_path_count 1] {get_property $path_end endpoint}]
foreach endpoint $endpoints {
    set before [get_property $endpoint slack_min]
    set register [get_cells -quiet -of_objects $endpoint]
    if {$register eq "" || [[[sta::sta_to_db_inst $register] getMaster] isBlock]} continue
    set driver [clock_driver $register]
    if {$driver eq ""} continue
    set name [[sta::sta_to_db_inst $driver] getName]
    set twin [slvt_twin $driver]
    if {$twin eq "" || [dict exists $swapped $name]} continue
    set master [get_name [get_lib_cells -of_objects $driver]]
    replace_cell $driver $twin
    set after [get_property $endpoint slack_min]
    if {$after > $before && [worst max] >= $setup_floor && [worst min] >= min($hold_floor, $after)} {
        dict set swapped $name [get_name $twin]
        puts [format "eco_signoff: %s hold %.1f -> %.1f ps, %s to SLVT" [get_full_name $endpoint] $before $after \
            $name]
    } else {
        replace_cell $driver [lindex [get_lib_cells */$master] 0]
    }
}

# Try the clock buffers above the leaf for each endpoint still short of hold
# The clean build of commit a4242f3 left one scan connection at -0.1 ps of hold at FF after its leaf driver's swap
# (-2.3 to -0.1 ps). Each buffer above the leaf, up to four levels, clocks a larger part of the tree earlier, and
# is kept under the same rule as the leaf. This stage times the fast corner alone, so the slow corner's setup into
# the registers below such a buffer is left to sign-off.
proc clock_buffer_above {inst} {
    set input [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[llength $input] != 1} {
        return ""
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^BUF} [get_name [get_lib_cells -of_objects $cell]]]} {
        return ""
    }
    return $cell
}
set endpoints [lmap path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 \
    -endpoint_path_count 1] {get_property $path_end endpoint}]
foreach endpoint $endpoints {
    set register [get_cells -quiet -of_objects $endpoint]
    if {$register eq "" || [[[sta::sta_to_db_inst $register] getMaster] isBlock]} continue
    set driver [clock_driver $register]
    for {set level 0} {$level < 4 && $driver ne "" && [get_property $endpoint slack_min] < 0} {incr level} {
        set driver [clock_buffer_above $driver]
        if {$driver eq ""} break
        set name [[sta::sta_to_db_inst $driver] getName]
        set twin [slvt_twin $driver]
        if {$twin eq "" || [dict exists $swapped $name]} continue
        set before [get_property $endpoint slack_min]
        set master [get_name [get_lib_cells -of_objects $driver]]
        replace_cell $driver $twin
        set after [get_property $endpoint slack_min]
        if {$after > $before && [worst max] >= $setup_floor && [worst min] >= min($hold_floor, $after)} {
            dict set swapped $name [get_name $twin]
            puts [format "eco_signoff: %s hold %.1f -> %.1f ps, %s above its leaf to SLVT" \
                [get_full_name $endpoint] $before $after $name]
        } else {
            replace_cell $driver [lindex [get_lib_cells */$master] 0]
        }
    }
}

puts [format "eco_signoff: %d capture clock drivers to SLVT; setup %.1f ps, hold %.1f ps" [dict size $swapped] \
    [worst max] [worst min]]
set stream [open $::env(RESULTS_DIR)/5_6_eco_hold_swaps.txt w]
dict for {name master} $swapped {
    puts $stream "$name $master"
}
close $stream
