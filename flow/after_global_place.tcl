# After global placement

source $::env(FLU_ROOT)/flow/scan_stitch.tcl

# Connect the supplies of port buffers, repair buffers and scan buffers
global_connect
