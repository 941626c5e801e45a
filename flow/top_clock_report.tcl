# Top clock tree and timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(FLU_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLU_ROOT)/flow/top_clock.tcl

# Find the taps of the built tree
# A tap is named by its buffer. The final stage renames nets that share a name with an instance, so each tap is
# known by its buffer's output net.
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(gates|registers)[a-z0-9_]*$|^clock_config$} $name] && ![string match *_repeater* $name]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend taps [[$output getNet] getName]
        }
    }
}
if {![llength $taps]} {
    error "clock report: no tap found in $stage"
}

# Annotate parasitics before reading the constraints
# The port budgets are measured from the clock arrivals when the SDC is read, so the wires must be known by then.
if {$stage eq "6_final"} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
} elseif {[string match 5_* $stage]} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(FLU_SDC)
source $::env(FLU_ROOT)/flow/scan_timing.tcl

# Count the hold multicycle from scan_en in capture cycles
# The shared scan timing counts it in launch cycles of clk, which puts the hold check of a clk_cfg register 9 ns
# after the launch edge instead of at it.
set_multicycle_path -hold 9 -end -from [get_ports scan_en] -to [get_clocks clk_cfg]
set_propagated_clock [all_clocks]

# Report insertion delay and skew at each corner
report_top_clock $taps
report_clock_skew -setup
report_clock_skew -hold

# Report the worst paths at each corner
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    puts [format "timing: corner %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner $setup \
        $total $hold $hold_total]
}
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
report_checks -path_delay max -scenes $slow -group_path_count 10 -format end
report_checks -path_delay max -scenes $slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes $fast -group_path_count 10 -format end
report_checks -path_delay min -scenes $fast -fields {fanout cap slew} -digits 1
