# Top clock tree, once built

source $::env(FLU_ROOT)/flow/top_clock.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free the taps that were fixed while the tree was built, and check that none was cloned
foreach driver $::top_fixed_taps {
    $driver setPlacementStatus PLACED
    if {[$block findInst clone_1_[$driver getName]] ne "NULL"} {
        error "clock: the tree builder cloned the tap buffer [$driver getName]"
    }
}

# Find the register leaves below the top's taps
# Only buffers are followed down from the taps, so a leaf behind a clock gate or on a partition's trunk is never
# chosen. The tree builder's dummy loads (clkload*) are buffers or mostly inverters with a floating output, so a net
# counts as a leaf only where none of its buffers drives a net.
set leaves {}
set pending {}
foreach tap $::top_clock_taps {
    if {[string match clock_registers* $tap]} {
        lappend pending [$block findNet $tap]
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    set branch 0
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set load_inst [$load getInst]
        if {[string match BUF* [[$load_inst getMaster] getName]]} {
            set output [[$load_inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
                set branch 1
            }
        } else {
            set leaf 1
        }
    }
    if {$leaf && !$branch} {
        lappend leaves $net
    }
}
proc hang_on_nearest_leaf {pin leaves} {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "clock: no register leaf for [[$pin getInst] getName]"
    }
    $pin disconnect
    $pin connect $best
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts "clock: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName], driver\
        [expr {$best_distance / double($dbu)}] um away"
}

# Give each SRAM's clock pins a leaf of their own beside the macro
# A buffer like the nearest leaf's driver, on that driver's input net, drives the macro's clock pins from its edge. A
# register file's two clock pins load 50 fF, more than most leaves' registers, and on a register leaf they took the
# leaf's registers over the clock slew limit and their own wire to 103 ps at TT.
proc sram_clock_leaf {inst_name pin_names leaves} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $inst_name]
    set pins [lmap pin_name $pin_names {$inst findITerm $pin_name}]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    foreach net $leaves {
        set driver [clock_net_driver $net]
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no register leaf for $inst_name"
    }

    # Place the buffer outside the macro's halo, on the edge nearest its clock pins
    set master [$best getMaster]
    set width [$master getWidth]
    set box [$inst getBBox]
    set halo [expr {round($::floorplan(halo) * $dbu)}]
    set row [expr {round(0.27 * $dbu)}]
    set spot ""
    foreach {gap x y} [list \
        [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $halo - $width}] $pin_y \
        [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $halo}] $pin_y \
        [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $halo - $row}] \
        [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $halo}]] {
        if {$spot eq "" || $gap < $spot_gap} {
            set spot [list $x $y]
            set spot_gap $gap
        }
    }
    set core [$block getCoreArea]
    set x [expr {min(max([lindex $spot 0], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([lindex $spot 1], [$core yMin]), [$core yMax] - $row)}]

    set name "sram_clock_leaf_[regsub -all {\W} $inst_name _]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
        $pin connect $net
    }
    puts [format "clock: %s %s on %s at (%.1f, %.1f) um, beside leaf %s %.1f um away" $inst_name $pin_names $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
}
set sram_pins {}
foreach {inst_name pin_name} $::sram_clock_nets {
    dict lappend sram_pins $inst_name $pin_name
}
dict for {inst_name pin_names} $sram_pins {
    sram_clock_leaf $inst_name $pin_names $leaves
}

# Hang the reset register beside the divider on the nearest register leaf
# It is placed at the clock root, away from its cluster, and the tree builder left it at the end of a 62 um leaf
# wire with 89 ps of clock slew at TT on run 16.
hang_on_nearest_leaf [[$block findInst {u_reset.rst_q_n$_DFF_P_}] findITerm CLK] $leaves

# Bring far leaf drivers onto their registers before the tree is timed and balanced
source $::env(FLU_ROOT)/flow/clock_leaves.tcl
move_far_leaf_drivers $block 30

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_clock $::top_clock_taps

# Delay the earlier partitions' clock pins toward the latest
balance_partition_pins {}
estimate_parasitics -placement

# Split the widest leaves before the groups are balanced
if {[split_clock_leaves 50.0 {}]} {
    estimate_parasitics -placement
}

# Delay each group of registers until it meets the partitions' registers at the slow corner
# A group is a register tap, the configuration clock's tap or one clock gate. A chain of small buffers goes in ahead
# of the group's tap buffer or gate. The gates' taps first get the delay that all their gates share.
lassign [clock_groups $::top_clock_taps] groups gate_taps
set target [partition_target]
puts [format "clock: target register latency %.1f ps slow, %.1f ps fast, %d groups" [dict get $target slow] \
    [dict get $target fast] [dict size $groups]]

# Count 22 ps a stage for the shared delay, more than a stage takes, so that it never carries the latest gate past
# the target.
set latencies [tap_latencies [dict keys $groups]]
dict for {tap gated} $gate_taps {
    set latest [tcl::mathfunc::max {*}[lmap group $gated {mean [dict get $latencies [list $group slow]]}]]
    set count [expr {int(([dict get $target slow] - $latest) / 22.0)}]
    if {$count > 0} {
        add_stages [[$block findInst $tap] findITerm A] $count ${tap}_delay 0
        puts [format "clock: tap %s delayed by %d shared stages, its latest gate at %.1f ps" $tap $count $latest]
    }
}

# Balance each group, removing stages where a group overshoots
balance_clock_groups $groups [dict get $target slow] 5 {estimate_parasitics -placement} {} ""
global_connect
estimate_parasitics -placement
report_top_clock $::top_clock_taps

# Read the constraints again on the built tree
# Port budgets then count from the mean clock arrival at the registers. ORFS has unset SDC_FILE by this stage, so the
# path comes from FLU_SDC. read_sdc makes the clocks ideal again, so propagation is set afterwards.
set ::clock_tree_built 1
read_sdc $::env(FLU_SDC)
source $::env(FLU_ROOT)/flow/scan_timing.tcl

# Count the hold multicycle from scan_en in capture cycles
# The shared scan timing counts it in launch cycles of clk, which puts the hold check of a clk_cfg register 9 ns
# after the launch edge instead of at it.
set_multicycle_path -hold 9 -end -from [get_ports scan_en] -to [get_clocks clk_cfg]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Repair slew, setup and hold at both corners
# Slew comes first, because the tree's stage does not repair it. After run 8's tree, rst_n reached pipe 0 through a
# BUFx3 on 43 fF with 398 ps of slew.
# Hold repair is held to 10% of the cells and its stop is caught. Unbounded, it reached the flow's buffer limit
# (RSZ-0060) with 9,982 buffers on 3,121 endpoints and failed the stage, while the configuration clock's latency
# was still mixed across the corners. At 6% it stopped with scan-in hold misses of up to 56 ps left.
buffer_test_mode
hold_clock_tree 1
repair_design_free
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
    puts "hold repair: stopped at the buffer limit, $message"
}
hold_clock_tree 0

# Legalize the repair buffers
source $::env(FLU_ROOT)/flow/before_legalize.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree after repair
report_top_clock $::top_clock_taps
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
