# Make the SLVT swaps that the ECO stages chose, on the database that they read
# flow/eco.tcl lists them after timing its final route (5_4_eco_swaps.txt, made on 5_4_eco.odb), and
# flow/eco_signoff.tcl after timing that layout as sign-off does (FLU_SWAP_DB, FLU_SWAP_LISTS and FLU_SWAP_OUT name
# its database, lists and result); each cell keeps its place, outline, pins and wires.

source $::env(SCRIPTS_DIR)/load.tcl
set database [expr {[info exists ::env(FLU_SWAP_DB)] ? $::env(FLU_SWAP_DB) : "5_4_eco.odb"}]
set lists [expr {[info exists ::env(FLU_SWAP_LISTS)] ? $::env(FLU_SWAP_LISTS) : "5_4_eco_swaps.txt"}]
set result [expr {[info exists ::env(FLU_SWAP_OUT)] ? $::env(FLU_SWAP_OUT) : "5_5_eco_swap.odb"}]
load_design $database 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
foreach name $lists {
    set swaps $::env(RESULTS_DIR)/$name
    if {![file exists $swaps]} {
        error "eco_swap: no list $swaps"
    }
    set list [open $swaps]
    foreach line [split [read $list] "\n"] {
        if {$line eq ""} continue
        lassign [split $line " "] inst_name master_name
        set inst [$block findInst $inst_name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "eco_swap: cannot swap $inst_name to $master_name"
        }
        set old [$inst getMaster]
        if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
            error "eco_swap: $inst_name ([$old getName]) and $master_name differ in outline"
        }
        $inst swapMaster $master
        incr count
    }
    close $list
}
puts "eco_swap: $count cells swapped from $lists"
orfs_write_db $::env(RESULTS_DIR)/$result
