# After the clock tree

# Hang each SRAM clock pin on the nearest register leaf of its own net
# Only buffers are followed down from the net, so a leaf behind a clock gate is never chosen.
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
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set load_inst [$load getInst]
            if {[string match BUF* [[$load_inst getMaster] getName]]} {
                foreach output [$load_inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {!$leaf} continue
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
        error "sram clock: no register leaf under $net_name for $inst_name"
    }
    $pin connect $best
    puts "sram clock: $inst_name/$pin_name on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
}
# Read the constraints again on the built tree
# Port budgets then count from the mean clock arrival at the registers. ORFS has unset SDC_FILE by this stage, so the
# path comes from FLU_SDC. read_sdc makes the clocks ideal again, so propagation is set afterwards.
set ::clock_tree_built 1
read_sdc $::env(FLU_SDC)
source $::env(FLU_ROOT)/flow/scan_timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
