# Partition views

# Write one corner's timing model per session
# With several corners loaded, every view would get the slow clock-to-output. The constraints are read without a
# driving cell, which the model would otherwise count into every arc.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
    error "abstract: load exactly one corner, not '$view_corner'"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(FLU_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(FLU_ABSTRACT) 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(FLU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Use the routed layout's extracted parasitics, and placement estimates before routing
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set_propagated_clock [all_clocks]
} elseif {$stage eq "3_place"} {
    estimate_parasitics -placement
} else {
    error "abstract: no parasitics for stage $stage"
}

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(FLU_OUT)
write_timing_model -library_name flu_pipe_$view_corner -cell_name flu_pipe $::env(FLU_OUT)/flu_pipe_$view_corner.lib

# Time the outputs through their wires at each external load
# The writer adds a load to the driving cell alone. Most north outputs reach their pins over 20 to 30 fF of wire, and
# 10 fF at the pin then came out up to 38 ps early at the fast corner (run 15), so the routed views get the measured
# tables instead. Placement estimates keep the writer's tables.
# The inputs' setup and hold are measured at each transition up to the inputs' 320 ps limit (below), with the
# constraints' derates, before the derates are lifted for the outputs.
if {$stage eq "6_final"} {
    source $::env(FLU_ROOT)/scripts/model_ports.tcl
    set transitions {0 40 80 160 240 320}
    set input_tables [characterize_input_transitions $transitions]
    unset_timing_derate
    set loads {0 5.76 11.52 23.04 46.08 92.16}
    set outputs [characterize_outputs $loads {read_spef $::env(RESULTS_DIR)/6_final.spef}]
    set rewritten [rewrite_model $::env(FLU_OUT)/flu_pipe_$view_corner.lib $loads $outputs {}]
    puts "abstract: $rewritten outputs timed through their wires"
    set rewritten [rewrite_input_checks $::env(FLU_OUT)/flu_pipe_$view_corner.lib $transitions $input_tables]
    puts "abstract: $rewritten input constraints written over the input's transition"
}

# Give every input the kit's 320 ps transition limit
# The writer's setup and hold values do not depend on the input's slew, and its inputs carried no limit, so the top
# never repaired the slew at a partition pin. On top run 16, 352 pins saw more than 320 ps at the slow corner, up to
# 982 ps on the update bus, and inside the partition that slew cost up to 69 ps that only flat timing showed.
proc limit_input_transition {path limit} {
    set in [open $path]
    set text [read $in]
    close $in
    set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $limit;" text]
    if {!$count} {
        error "abstract: no input pin in $path"
    }
    set out [open $path w]
    puts -nonewline $out $text
    close $out
    return $count
}
set limited [limit_input_transition $::env(FLU_OUT)/flu_pipe_$view_corner.lib 320]
puts "abstract: $limited inputs limited to 320 ps of transition"
write_abstract_lef -bloat_occupied_layers $::env(FLU_OUT)/flu_pipe.lef

# Describe each supply pin line as pieces one strap period long
# The top's drop analysis puts a block's current on the centre of each of its supply pin shapes. As single 176 um
# lines, the whole partition (97 mW) entered the top's grid at 64 points on the partition's middle, through one M7
# line pair each, and the top's sign-off read 7.2% of drop there (run 15). The partition draws its current all
# along each line, through the V5 cuts to its straps, and the top's M7 line pairs cross each line once a strap
# period. Pieces of that length are the same metal, and spread the current as the partition draws it. They overlap
# by 0.2 um, so that every crossing with a top strap lies wholly inside one piece for the grid's cuts.
source $::env(FLU_PARAMETERS)
proc split_supply_pins {path period} {
    set in [open $path]
    set lines [split [read $in] "\n"]
    close $in
    set out {}
    set supply 0
    set pieces 0
    foreach line $lines {
        if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} { set supply 1 }
        if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set supply 0 }
        if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            set across [expr {$x2 - $x1 >= $y2 - $y1}]
            lassign [expr {$across ? [list $x1 $x2] : [list $y1 $y2]}] low high
            set count [expr {max(1, round(($high - $low) / $period))}]
            for {set i 0} {$i < $count} {incr i} {
                set a [format %.3f [expr {max($low, $low + ($high - $low) * $i / $count - 0.1)}]]
                set b [format %.3f [expr {min($high, $low + ($high - $low) * ($i + 1) / $count + 0.1)}]]
                set box [expr {$across ? "$a $y1 $b $y2" : "$x1 $a $x2 $b"}]
                lappend out "${indent}RECT  $box ;"
                incr pieces
            }
            continue
        }
        lappend out $line
    }
    if {!$pieces} {
        error "abstract: no supply pin shape found in $path"
    }
    set file [open $path w]
    puts -nonewline $file [join $out "\n"]
    close $file
    return $pieces
}
set pieces [split_supply_pins $::env(FLU_OUT)/flu_pipe.lef $::floorplan(strap_pitch)]
puts "abstract: supply pins written as $pieces pieces of about $::floorplan(strap_pitch) um"
puts "abstract: wrote flu_pipe_$view_corner.lib and flu_pipe.lef from $stage"
