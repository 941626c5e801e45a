# After global placement

source $::env(FLU_ROOT)/flow/scan_stitch.tcl

# Free the top's anchored flops for legalization
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
if {$freed} {
    puts "anchors: $freed flops freed"
}

# Connect the supplies of port buffers, repair buffers and scan buffers
global_connect
