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
write_abstract_lef -bloat_occupied_layers $::env(FLU_OUT)/flu_pipe.lef
puts "abstract: wrote flu_pipe_$view_corner.lib and flu_pipe.lef from $stage"
