# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# The flow's own stages set the cells kept out each time; without them the first trial on run 14 repaired long wires
# with HB1xp67 hold cells (230 ps of delay and 566 ps of slew on one net) and setup got worse by 109 ps.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FLU_SDC)
source $::env(FLU_ROOT)/flow/scan_timing.tcl
set_propagated_clock [all_clocks]

# Give each net that shares its name with an instance a name of its own
# The parasitics file maps both to one name, and the reader then takes the net's inner nodes (NET:N) for pins of the
# instance (STA-1652), so such nets lost their wires: 1,000 warnings on run 14's routed top, on clock delay chains.
set block [ord::get_db_block]
proc rename_nets_apart {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL" && [$block findNet ${name}_net] eq "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    puts "eco: $renamed nets renamed apart from instances"
}
rename_nets_apart $block

# Extract the routed wires and read them for each corner
# One read without a corner leaves the fast corner's hold a few ps away from sign-off's.
proc time_routed_layout {} {
    set spef $::env(RESULTS_DIR)/5_route_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    # Read the constraints again on the extracted wires
    # The port budgets start at the clock's mean arrival at the port registers, which the constraints take from the
    # timer as they are read. Read before any parasitics, that mean lay 7.4 ps late at the fast corner on top run 22
    # (flow/eco_signoff.tcl), so repair and the SLVT take-back timed the ports against shifted budgets.
    read_sdc $::env(FLU_SDC)
    source $::env(FLU_ROOT)/flow/scan_timing.tcl
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
time_routed_layout

# Note where every cell stands, to find the nets that the repair touches
proc net_footprint {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    return [lsort $pins]
}
set before [dict create]
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_footprint $net]
}

# Repair on the routed parasitics, with the level's routing layers and adjustments
# The partition's slew and capacitance are left alone: its sign-off found none over, and a buffer on an output
# port's net broke that net's connectivity in detailed routing on the first trial. The top repairs them first, since
# its repair after global routing judged them on global-route parasitics and run 14 routed with 277 pins over the
# slew limit at the slow corner. Its clock buffers are held, as in that repair.
# Every cell that stands before the repair is locked while the new ones are legalized, so that only new and resized
# cells move.
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
set top [expr {$::env(FLU_LEVEL) eq "top"}]

# Give the partition's reset register a clock buffer of its own, fed one level above its leaf
# The register stands beside the rst_n pin, away from every register cluster: on partition run 11 the nearest
# register leaf's driver was 90 um away, and sign-off read 93.1 ps of clock slew at the register's clock pin at TT
# (60 ps allowed). A buffer beside the register, fed from the leaf's net (run 13), cured the slew but clocked the
# register 77.7 ps after the mean of the registers on port paths at SS (50 allowed), the leaf's delay and the
# buffer's added. So the buffer takes the leaf driver's own input instead, in place of the leaf driver for this one
# register, and stands halfway between the leaf driver and the register, so that each half of the 90 um is driven by
# a buffer. It goes in ahead of the repairs, so that they time the register's new clock, and after the incremental
# global route has started, which otherwise gives its new net no guide (the first trial left it unrouted).
# Moving the register beside its leaf instead (run 14) put the 90 um on its D input from rst_n, driven by a hold
# buffer, and missed setup by 63.3 ps once routed, since the setup repair timed that net on its old extraction.
if {$::env(FLU_LEVEL) eq "pipe"} {
    set register [$block findInst {block_rst_n$_DFF_P_}]
    if {$register eq "NULL"} {
        error "eco: no reset register block_rst_n"
    }
    set clock_pin [$register findITerm CLK]
    set leaf [$clock_pin getNet]
    set leaf_driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set leaf_driver [$iterm getInst]
        }
    }
    if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
        error "eco: the reset register's leaf [$leaf getName] has no buffer driving it"
    }
    set parent [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] reset_register_clock_buffer]
    set net [odb::dbNet_create $block reset_register_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$leaf_driver getLocation] driver_x driver_y
    lassign [$register getLocation] register_x register_y
    $buffer setLocation [expr {($driver_x + $register_x) / 2}] [expr {($driver_y + $register_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts "eco: reset register clocked through [$buffer getName] from [$parent getName], above [$leaf_driver getName]"

    # Delay the register's D input, to keep its hold from the rst_n pin
    # A buffer fed from the leaf clocked it some 20 ps later at the fast corner, and the repairs below, which time the
    # new wires on placement estimates, left -10.3 ps of hold on rst_n to the register's D once routed (trial on
    # partition run 11). The two stages stay with the buffer fed from above the leaf (run 15: hold +5.5 ps, clock
    # slew 42.5 ps at TT, and the register within the port skew).
    set data_pin [$register findITerm D]
    for {set stage 0} {$stage < 2} {incr stage} {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] reset_register_d_delay_$stage]
        set delayed [odb::dbNet_create $block reset_register_d_delay_${stage}_net]
        [$delay findITerm A] connect [$data_pin getNet]
        [$delay findITerm Y] connect $delayed
        $data_pin disconnect
        $data_pin connect $delayed
        $delay setLocation {*}[$register getLocation]
        $delay setPlacementStatus PLACED
    }
}

# Balance the partitions' clock pins and the top's register groups again on the extraction
# The balance after global routing does not survive the route. On top run 21 the partitions' clock pins spread by
# 26.8 ps at SS once routed (3 ps at global route), from coupling between trunk nets that double back beside each
# other, and every group of the top's registers came out 20 to 36 ps later, the exception queue's output registers
# at up to 595.2 ps. The same rules are applied here to the first route's extraction, so that the second route lays
# the stages. The timer is not brought up to date after these edits, because a net whose load moves to a new stage
# keeps its extracted network without the wire to that stage. So everything is measured before the first edit: the
# target before the pins' stages, which it counts at the chains' measured stage delay, and each group's stages from
# its own chain's delay, in one round. The edits come after the incremental global route has started, so that their
# nets get guides, and before the leaf drivers move, which would leave the groups' extraction stale.
if {$top} {
    source $::env(FLU_ROOT)/flow/top_clock.tcl
    lassign [clock_groups [find_clock_taps]] groups gate_taps
    set stage_delays [chain_stage_delays $groups]
    set target [dict get [partition_target] slow]
    set pin_stages [balance_partition_pins {}]
    set target [expr {$target + [tcl::mathop::+ {*}[dict values $pin_stages]] *
        [mean [dict values $stage_delays]] / [dict size $pin_stages]}]
    puts [format "eco: target register latency %.1f ps slow, %d groups" $target [dict size $groups]]
    balance_clock_groups $groups $target 1 {} {} _eco $stage_delays
    rename_nets_apart $block
}

# Bring the top's far clock leaf drivers onto their registers, ahead of the repairs that time them
if {$top} {
    source $::env(FLU_ROOT)/flow/clock_leaves.tcl
    move_far_leaf_drivers $block 30
}

if {$top} {
    hold_clock_tree 1
    repair_design_free
}
repair_timing -setup -setup_margin 0 -verbose

# Upsize the drivers whose routed slew comes near the limit
# repair_design judges a net by its own estimate of the wire, so a driver on a long routed wire can stay over the
# limit (top run 16: a BUFx2 on the update bus at 362 ps at the slow corner after repair; partition run 9: 15 pins
# of the scan enable's tree up to 332 ps). Each such driver gets the next larger cell of its kind until its slew is
# under 80% of the 320 ps limit, to leave room for the second route.
proc drive_ladder {master} {
    if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(.+)$} $master -> kind size fast flavor]} {
        return {}
    }
    set ladder {}
    foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavor] {
        set name [get_name $cell]
        if {![regexp "^${kind}x(\[0-9p\]+)f?_ASAP7_75t_${flavor}\$" $name -> other]} continue
        set kept 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} { set kept 0 }
        }
        if {$kept} {
            lappend ladder [list [string map {p .} $other] $name]
        }
    }
    set size [string map {p .} $size]
    return [lmap entry [lsort -real -index 0 -unique $ladder] {
        if {[lindex $entry 0] <= $size} continue
        lindex $entry 1
    }]
}
proc upsize_slow_drivers {target} {
    set drivers [dict create]
    # An output port is a load of its net as a cell's input is: the partition's port buffers sat 90 to 160 um from
    # their pins (partition run 17, up to 408 ps at the pin) while every cell pin stayed under the limit.
    set loads {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin slew_max] <= $target} continue
        if {[get_property $pin direction] eq "output"} {
            dict set drivers [get_full_name $pin] $pin
        } else {
            lappend loads [get_nets -quiet -of_objects $pin]
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        if {[get_property $port slew_max] > $target} {
            set name [[[sta::sta_to_db_port $port] getNet] getName]
            set net [get_nets -quiet $name]
            if {$net eq ""} {
                error "eco: no net $name found for port [get_full_name $port]"
            }
            lappend loads $net
        }
    }
    foreach net $loads {
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] $driver
        }
    }
    set upsized 0
    set left {}
    dict for {name pin} $drivers {
        set inst [get_cells -of_objects $pin]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isFixed] || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} continue
        set net [get_nets -of_objects $pin]
        foreach larger [drive_ladder [[$db_inst getMaster] getName]] {
            if {[net_slew $net] <= $target} break
            replace_cell $inst [lindex [get_lib_cells */$larger] 0]
            incr upsized
        }
        if {[net_slew $net] > $target} {
            lappend left $name
            puts [format "eco: %s slew %.1f ps after upsizing" $name [net_slew $net]]
        }
    }
    puts "eco: $upsized upsizing steps for slew, [llength $left] of [dict size $drivers] drivers left over\
        [format %.0f $target] ps"
    return $left
}
proc net_slew {net} {
    set worst 0.0
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set slow_drivers [upsize_slow_drivers [expr {0.8 * 320}]]

# Split the nets whose driver is still slow at its largest size
# The second route lays such a net anew and can take it over the limit: in the clean build of commit 5ee39d1 a BUFx24
# read 306 ps on the first route and its 17 loads 359 ps at sign-off. The loads beyond the median distance from the
# driver get a buffer of their own at their centre.
proc split_slow_net {name index} {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found driver_x driver_y
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        lappend loads [list [expr {hypot($x - $driver_x, $y - $driver_y)}] $load $x $y]
    }
    if {[llength $loads] < 2} {
        puts "eco: $name drives [llength $loads] cell pins, not split"
        return 0
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far]) / $dbu}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] \
        -load_pins [lmap load $far {lindex $load 1}] -location [list $x $y] \
        -buffer_name eco_split_$index -net_name eco_split_net_$index
    puts [format "eco: %s split, %d of %d loads behind eco_split_%d at (%.1f, %.1f)" $name [llength $far] \
        [llength $loads] $index $x $y]
    return 1
}
set split 0
foreach name $slow_drivers {
    incr split [split_slow_net $name $split]
}
puts "eco: $split slow nets split"

# Estimate the nets that hold repair changes from the placement
# With no estimate source after read_spef, a changed net keeps its old extracted network. On run 16, slew repair
# split the 25 fF output net of a miss-buffer register, hold repair still saw the old load on its scan connection,
# and the connection missed hold by 12.3 ps once routed again. Setup repair runs before this, because with the
# placement estimates on during the incremental global route it stopped with GRT-0703 on top run 17, and
# est::estimate_parasitic_net, which would estimate the nets that it changed, crashed on a trial.
# The top repairs to a margin of its own here (FLU_ECO_HOLD_MARGIN): those estimates miss the routed clock wires, and
# top run 17's second route read hold misses of 7 to 8 ps at the fast corner on functional paths that the repair had
# left at 0 ps or more.
est::set_parasitics_src placement
set hold_margin [expr {[info exists ::env(FLU_ECO_HOLD_MARGIN)] ? $::env(FLU_ECO_HOLD_MARGIN) :
    $::env(HOLD_SLACK_MARGIN)}]
puts "eco: hold margin $hold_margin ps"
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose} message]} {
    puts "eco: hold repair stopped, $message"
}

# Delay the endpoints that the hold repair left
# The repair gave up on the partition's reset register (RSZ-0064) and spent its buffers elsewhere. A chain of small
# buffers ahead of the pin mends such an endpoint, one stage at a time while its setup slack allows.
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set added 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    for {set stage 0} {$stage < 6} {incr stage} {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $hold_margin || $setup < 50} break
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]] -buffer_name eco_hold_$added -net_name eco_hold_net_$added
        incr added
    }
    puts [format "eco: %s hold %.1f ps setup %.1f ps" $name [get_property $pin slack_min] [get_property $pin slack_max]]
}
puts "eco: $added delay stages added ahead of hold endpoints"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells [$inst getName]]} {
        set old [dict get $before_cells [$inst getName]]
        if {$old eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
source $::env(FLU_ROOT)/flow/before_legalize.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$top} {
    hold_clock_tree 0
}
check_placement -verbose
puts "eco: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] others"

# Route again from the guides
# The nets whose pins were added, removed or moved get new guides, and all others keep theirs: routed globally anew,
# run 17's first ECO read -50.0 ps of setup where its repair had reached +1.4 ps. Detailed routing with the other
# nets' old wires in place started with 381,076 violations on the first trial, so every signal wire is destroyed and
# all nets are routed again on their guides, with the arguments of the flow's route stage.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_footprint $net]} {
        incr touched
    }
}
puts "eco: $touched nets with new or moved pins"
# The nets take the level's share of critical nets on the upper layers, as in the flow's global route.
set critical {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] &&
    [regexp -- {-critical_nets_percentage\s+(\S+)} $::env(GLOBAL_ROUTE_ARGS) -> percent]} {
    set critical [list -critical_nets_percentage $percent]
}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    lappend critical -resistance_aware
}
puts "eco: second global route with [expr {$critical eq {} ? {no options} : $critical}]"
global_route -end_incremental {*}$critical
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $flag $::env($variable)
    }
}
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {![design_is_routed -verbose]} {
    error "eco: the design has unrouted nets"
}

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the result, then time it
# extract_parasitics drops the router's patches from the database, so the database is written first: written after
# it on run 15, the ECO's layout failed sign-off's routing check with 46,452 markers (end-of-line keep-out, corner
# spacing, minimum width) although the router had ended with none, and LVS found M2 wires missing from its GDS.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
time_routed_layout

# Choose SLVT twins for the cells of the paths that still miss setup on the final route
# The repairs above time the nets that they create or move on placement estimates or on none, and the second route
# lays those nets anew: top run 19 lost 71 ps of setup there (+4.7 ps on the first route's extraction, -66.9 ps at
# sign-off), on long nets into the status counters and the command block. An SLVT cell has the same outline and pins
# as its LVT twin, so swapping it leaves every wire in place and needs no route. The swaps are written to a list
# here and made by flow/eco_swap.tcl on the database written above, because this session's extraction has dropped
# the router's patches from its copy. A swapped cell on a path that misses hold is taken back.
source $::env(FLU_ROOT)/flow/slvt_twin.tcl
proc swap_setup_paths {passes} {
    set swapped [dict create]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $paths] == 0} break
        set count 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set inst [get_cells -quiet -of_objects $pin]
                if {$inst eq ""} continue
                set twin [slvt_twin $inst]
                if {$twin eq ""} continue
                dict set swapped [[sta::sta_to_db_inst $inst] getName] [get_name [get_lib_cells -of_objects $inst]]
                replace_cell $inst $twin
                incr count
            }
        }
        puts [format "eco: swap pass %d, %d endpoints below 0, %d cells to SLVT, setup now %.1f ps" $pass \
            [llength $paths] $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        if {$count == 0} break
    }
    return $swapped
}
set swapped [swap_setup_paths 4]
set taken_back 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq ""} continue
        set name [[sta::sta_to_db_inst $inst] getName]
        if {![dict exists $swapped $name]} continue
        replace_cell $inst [lindex [get_lib_cells */[dict get $swapped $name]] 0]
        dict unset swapped $name
        incr taken_back
    }
}
puts "eco: [dict size $swapped] cells to SLVT, $taken_back taken back for hold"
report_worst_slack -max
report_worst_slack -min
report_tns

# Swap the drivers of the pins over the specification's slew limit to their SLVT twins
# The second route lays every net anew and can take a long net over the limit that the first route's extraction had
# under 80% of it. A twin keeps every wire, and its stronger drive lowers the slew. The swaps join the list above.
# A pin that stays over the limit is reported, since only a new route can mend it.
proc over_limit_pins {} {
    set found {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin slew_max] > 320} {
            lappend found $pin
        }
    }
    return $found
}
set slew_swaps 0
foreach pin [over_limit_pins] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set name [[sta::sta_to_db_inst $inst] getName]
        if {[dict exists $swapped $name]} continue
        set twin [slvt_twin $inst]
        if {$twin eq ""} continue
        dict set swapped $name [get_name [get_lib_cells -of_objects $inst]]
        replace_cell $inst $twin
        incr slew_swaps
    }
}
set list [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
dict for {name master} $swapped {
    puts $list "$name [[[[ord::get_db_block] findInst $name] getMaster] getName]"
}
close $list
puts "eco: $slew_swaps drivers over the slew limit to SLVT"
set over [over_limit_pins]
foreach pin [lrange $over 0 19] {
    puts [format "eco: slew %.1f ps at %s" [get_property $pin slew_max] [get_full_name $pin]]
}
puts "eco: [llength $over] pins over the 320 ps slew limit after the second route"
