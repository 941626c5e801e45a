# After the clock tree

# Move each last branch buffer of the register tree that stands far from its leaves
# The macros hold the tree builder's branch points off their area, so on partition run 15 the branch buffers of the
# south-east quadrant stood in the channel west of the action SRAMs and drove 82 to 105 um of wire out to their
# leaves. Those leaves were clocked 15 to 25 ps after the others. Moved beside the leaf nearest the centre of its
# leaves, the buffer drives short wires, and the long wire lies on its input, where it loads one pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set leaves {}
    set others {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $inst
        } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        } else {
            lappend others $inst
        }
    }
    if {$driver eq "" || [llength $leaves] < 2 || ![string match clkbuf_* [$driver getName]]} continue
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $leaves]}]
    set centre_y [expr {$sum_y / [llength $leaves]}]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
    if {$distance <= 20} continue
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $leaf
            set nearest_gap $gap
        }
    }
    # Take the builder's dummy loads along, so that they stay at the driver
    foreach inst [concat [list $driver] $others] {
        set connected 0
        foreach term [$inst getITerms] {
            if {[$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
                incr connected
            }
        }
        if {$inst ne $driver && $connected > 1} continue
        $inst setLocation {*}[$nearest getLocation]
        $inst setPlacementStatus PLACED
    }
    puts [format "clock branch: %s moved %.1f um, beside leaf %s" [$driver getName] $distance [$nearest getName]]
}

# Give each SRAM clock pin a buffer of its own, beside the nearest register leaf
# Hanging the pin on the leaf itself loaded that leaf with the pin and up to 62 um of wire, which left its registers
# with 166 ps of clock slew and 61 ps of port skew. A buffer placed beside the leaf's buffer and fed from the same
# input net keeps the SRAM near the leaf's insertion delay and drives the wire to the pin alone. Placed at the pin
# instead, it stretched the shared input net and made a supply hot spot at the core's edge. Only buffers are followed
# down from the net, so a leaf behind a clock gate is never chosen.
set block [ord::get_db_block]
if {![info exists ::sram_clock_nets]} {
    set ::sram_clock_nets {}
}
foreach {inst_name pin_name net_name} $::sram_clock_nets {
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pending [list [$block findNet $net_name]]
    set best ""
    set best_distance 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        set branch 0
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set load_inst [$load getInst]
            if {[string match sram_clock_buffer_* [$load_inst getName]]} continue
            if {[string match BUF* [[$load_inst getMaster] getName]]} {
                foreach output [$load_inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                        set branch 1
                    }
                }
            } else {
                set leaf 1
            }
        }
        # Skip a branch net, even where it also drives a non-buffer load
        # The tree builder's dummy loads (clkload*) are mostly inverters, so a branch net that carries one passed for a
        # leaf. The twin is fed two buffers above the chosen net, so that SRAM came a level early: in release 1.0 the
        # action SRAM's bank 0 took clknet_4_9__leaf_clk_regs (eight leaf buffers and clkload5), and its clock pin
        # came 35 ps before the partition's earliest register, the earliest of all flat clk sinks.
        if {!$leaf || $branch} continue
        foreach driver [$net getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "sram clock: no register leaf under $net_name for $inst_name"
    }
    set leaf_buffer [$best getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    if {$parent eq "NULL"} {
        error "sram clock: leaf buffer [$leaf_buffer getName] has no input net"
    }

    # Feed the twin one level above the leaf
    # Fed from the leaf's own input, the SRAM clock pins arrived 15 to 65 ps after the partition's mean register
    # (flat skew of top run 16: 586 ps at an SRAM against 473 ps at the earliest register). One buffer level earlier
    # brings them back among the registers.
    foreach driver [$parent getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} continue
        set upper [$driver getInst]
        if {[string match BUF* [[$upper getMaster] getName]] && [[$upper findITerm A] getNet] ne "NULL"} {
            set parent [[$upper findITerm A] getNet]
        }
    }

    # Place the twin beside the leaf's buffer
    set twin_name "sram_clock_buffer_[regsub -all {\W} $inst_name _]"
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $twin_name]
    set twin_net [odb::dbNet_create $block ${twin_name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $parent
    [$twin findITerm Y] connect $twin_net
    $twin setLocation {*}[$leaf_buffer getLocation]
    $twin setPlacementStatus PLACED

    # Drive the pin from a second buffer at the SRAM's edge
    # The clock pins sit at the north end of the macros, 80 to 110 um from the nearest leaf. Driven over that
    # distance by the twin, the net ends on a clock pin, so the router is free to take M3, and partition run 15 read
    # 66 to 103 ps of wire and up to 235 ps of slew on the way SRAMs' 25 fF pins against 6 ps on the action SRAMs'.
    # With a buffer at the pin, the long net drives one buffer input and is held to the clock layers.
    set macro [[$block findInst $inst_name] getBBox]
    set halo [expr {round(1.5 * $dbu)}]
    set edges [list \
        [expr {abs($pin_x - [$macro xMin])}] [list [expr {[$macro xMin] - $halo - round(2 * $dbu)}] $pin_y] \
        [expr {abs($pin_x - [$macro xMax])}] [list [expr {[$macro xMax] + $halo}] $pin_y] \
        [expr {abs($pin_y - [$macro yMin])}] [list $pin_x [expr {[$macro yMin] - $halo - round(0.27 * $dbu)}]] \
        [expr {abs($pin_y - [$macro yMax])}] [list $pin_x [expr {[$macro yMax] + $halo}]]]
    set spot ""
    foreach {gap location} $edges {
        if {$spot eq "" || $gap < $spot_gap} {
            set spot $location
            set spot_gap $gap
        }
    }
    set core [$block getCoreArea]
    set spot_x [expr {min(max([lindex $spot 0], [$core xMin]), [$core xMax] - round(2 * $dbu))}]
    set spot_y [expr {min(max([lindex $spot 1], [$core yMin]), [$core yMax] - round(0.27 * $dbu))}]
    set driver_name "sram_clock_buffer_pin_[regsub -all {\W} $inst_name _]"
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $driver_name]
    set driver_net [odb::dbNet_create $block ${driver_name}_net]
    $driver_net setSigType CLOCK
    [$driver findITerm A] connect $twin_net
    [$driver findITerm Y] connect $driver_net
    $pin connect $driver_net
    $driver setLocation $spot_x $spot_y
    $driver setPlacementStatus PLACED
    puts "sram clock: $inst_name/$pin_name on $driver_name at its edge, fed by $twin_name beside leaf\
        [$leaf_buffer getName] [expr {$best_distance / double($dbu)}] um away"
}

# Hang the reset register on the nearest register leaf
# It stands beside the rst_n pin, away from its cluster, and partition run 9 left its clock pin at the end of a long
# leaf wire with 72.7 ps of clock slew at TT.
set register [[$block findInst {block_rst_n$_DFF_P_}] findITerm CLK]
lassign [$register getAvgXY] found pin_x pin_y
set best ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$register getNet]} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || !$registers} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]] ||
        [string match sram_clock_buffer_* [$driver_inst getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "reset register: no register leaf found"
}
$register disconnect
$register connect $best
puts "reset register: on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
global_connect

# Read the constraints again on the built tree
# Port budgets then count from the mean clock arrival at the registers. ORFS has unset SDC_FILE by this stage, so the
# path comes from FLU_SDC. read_sdc makes the clocks ideal again, so propagation is set afterwards.
set ::clock_tree_built 1
read_sdc $::env(FLU_SDC)
source $::env(FLU_ROOT)/flow/scan_timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay each clock gate until its registers meet the mean of the ungated registers
# The tree builder puts the gates on a tree of their own and balances it against the register tree only coarsely.
# On partition run 15 the secret registers were clocked 28 to 48 ps and the command registers 32 ps before the
# ungated registers' mean. A chain of BUFx2 ahead of each gate's clock pin adds about 15 to 20 ps a stage.
proc clock_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                lappend registers [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    # The timer's names carry no escapes
    return [get_pins $registers]
}
proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set root [[$block findBTerm clk] getNet]
set target [mean_latency [clock_registers $root]]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set gated [clock_registers [[$gate findITerm GCLK] getNet]]
    if {![llength $gated]} continue
    set before [mean_latency $gated]
    set latency $before
    set stages 0
    while {$stages < 6} {
        set feed [$clock_pin getNet]
        set name "clock_gate_delay_[regsub -all {\W} [$gate getName] _]_$stages"
        set stage [odb::dbInst_create $block $delay_master $name]
        set stage_net [odb::dbNet_create $block ${name}_net]
        $stage_net setSigType CLOCK
        $clock_pin disconnect
        [$stage findITerm A] connect $feed
        [$stage findITerm Y] connect $stage_net
        $clock_pin connect $stage_net
        $stage setLocation {*}[$gate getLocation]
        $stage setPlacementStatus PLACED
        estimate_parasitics -placement
        # Keep the stage only if it brings the mean nearer the target
        if {abs([mean_latency $gated] - $target) >= abs($latency - $target)} {
            $clock_pin disconnect
            [$stage findITerm A] disconnect
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $stage_net
            $clock_pin connect $feed
            estimate_parasitics -placement
            break
        }
        set latency [mean_latency $gated]
        incr stages
    }
    puts [format "clock gate: %s, %d registers, %d delay stages, mean latency %.1f to %.1f ps against %.1f ps" \
        [$gate getName] [llength $gated] $stages $before $latency $target]
}

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
source $::env(FLU_ROOT)/flow/before_legalize.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree after repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
