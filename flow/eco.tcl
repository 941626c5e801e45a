# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLU_SDC)
source $::env(FLU_ROOT)/flow/scan_timing.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires and read them for each corner
# One read without a corner leaves the fast corner's hold a few ps away from sign-off's.
proc time_routed_layout {} {
    set spef $::env(RESULTS_DIR)/5_route_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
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
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_footprint $net]
}

# Repair on the routed parasitics, with the level's routing layers and adjustments
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(FLU_ROOT)/flow/before_legalize.tcl
detailed_placement
check_placement -verbose

# Reroute every net whose pins were added, removed or moved
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_footprint $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result
time_routed_layout
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
