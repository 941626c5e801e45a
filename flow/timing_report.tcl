# Timing of a placed database in one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLU_STAGE).odb
set ::env(SIGNOFF_MODE) $::env(FLU_MODE)
read_sdc $::env(FLU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst paths at each corner
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    puts [format "timing: mode %s corner %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $::env(FLU_MODE) \
        $corner $setup $total $hold]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
