# Power lines and reserved tracks

source $::env(FLU_ROOT)/flow/power_lines.tcl
source $::env(FLU_ROOT)/flow/reserved.tcl
