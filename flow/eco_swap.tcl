# Make the SLVT swaps that the timing ECO chose, on the database that it wrote
# flow/eco.tcl lists them after timing its final route; each cell keeps its place, outline, pins and wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set swaps $::env(RESULTS_DIR)/5_4_eco_swaps.txt
if {![file exists $swaps]} {
    error "eco_swap: no list $swaps"
}
set list [open $swaps]
set count 0
foreach line [split [read $list] "\n"] {
    if {$line eq ""} continue
    lassign [split $line " "] name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_swap: cannot swap $name to $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco_swap: $name ([$old getName]) and $master_name differ in outline"
    }
    $inst swapMaster $master
    incr count
}
close $list
puts "eco_swap: $count cells swapped"
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_swap.odb
