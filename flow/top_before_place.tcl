# Top, before global placement

source $::env(FLU_ROOT)/flow/top_channels.tcl
source $::env(FLU_ROOT)/flow/top_anchors.tcl
