# Clock tree and timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLU_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Estimate parasitics before reading the constraints
# The port budgets are measured from the clock arrivals when the SDC is read, so the wires must be known by then.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLU_SDC)
source $::env(FLU_ROOT)/flow/scan_timing.tcl
set_propagated_clock [all_clocks]

# Report insertion delay and skew at each corner
# Each sink counts at the midpoint of its early and late latency, as the port budgets do. SRAM clock pins are
# listed on their own, because they are hung on the tree after it is built.
set latencies [dict get [::clock_arrival::latencies] clk]
foreach corner $::env(CORNERS) {
    set registers {}
    set srams {}
    dict for {pin corners} $latencies {
        set picoseconds [expr {[dict get $corners $corner] * 1e12}]
        if {[[[$pin instance] cell] name] in $::env(FLU_MACROS)} {
            lappend srams $picoseconds
        } else {
            lappend registers $picoseconds
        }
    }
    set registers [lsort -real $registers]
    set srams [lsort -real $srams]
    set all [lsort -real [concat $registers $srams]]
    puts [format "clock: corner %s registers %d insertion %.1f to %.1f ps skew %.1f ps" $corner [llength $registers] \
        [lindex $registers 0] [lindex $registers end] [expr {[lindex $registers end] - [lindex $registers 0]}]]
    puts [format "clock: corner %s srams %d insertion %.1f to %.1f ps" $corner [llength $srams] [lindex $srams 0] \
        [lindex $srams end]]
    puts [format "clock: corner %s all sinks skew %.1f ps" $corner [expr {[lindex $all end] - [lindex $all 0]}]]
}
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
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
