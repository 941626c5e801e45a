# Placement checks for continuous integration

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0
set ::env(SIGNOFF_MODE) $::env(FLU_MODE)
puts "ci: mode $::env(FLU_MODE)"

proc verdict {check passed detail} {
    upvar #0 failures failures
    if {$passed} {
        puts "ci: PASS $check $detail"
    } else {
        puts "ci: FAIL $check $detail"
        incr failures
    }
}

# Read the project's constraints in one mode and count every warning they raise
# A warning at this point is a name or pattern that matches nothing in the placed design.
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(FLU_SDC)} message]
set sdc_log [sta::redirect_string_end]
set warnings [regexp -all -line {^\[WARNING [A-Z]+-\d+\]} $sdc_log]
puts $sdc_log
set detail "read with $warnings warnings"
if {$read_error} {
    append detail ", error: $message"
}
verdict constraints [expr {!$read_error && !$warnings}] $detail

# Count unconstrained endpoints
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_log [sta::redirect_string_end]
puts $setup_log
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_log -> unconstrained
verdict endpoints [expr {$unconstrained == 0 && [string length [string trim $setup_log]] == 0}] \
    "$unconstrained unconstrained endpoints"

# Check every macro is fixed inside the core and overlaps no other
set core [$block getCoreArea]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] leaves the core"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros [expr {[llength $boxes] > 0 && ![llength $illegal]}] \
    "[llength $boxes] macros[expr {[llength $illegal] ? ", [lindex $illegal 0]" : ""}]"

# Check every supply pin is on a supply net and each supply net is one connected grid
# Cells are not on rows before legalization, so the grid is checked without them.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set detail "[llength $loose] supply pins unconnected"
if {[llength $loose]} {
    append detail ", first [lindex $loose 0]"
}
verdict supply_pins [expr {![llength $loose]}] $detail
foreach net_name {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net_name -floorplanning} message]
    verdict grid_$net_name [expr {!$grid_error}] [expr {$grid_error ? $message : "connected"}]
}

puts "ci: done with $failures failures"
