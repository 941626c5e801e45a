# Power lines and reserved tracks

source $::env(FLU_PARAMETERS)
if {$::floorplan(level) eq "pipe"} {
    source $::env(FLU_ROOT)/flow/channel_straps.tcl
}
source $::env(FLU_ROOT)/flow/power_lines.tcl
source $::env(FLU_ROOT)/flow/reserved.tcl
