# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en drives no net"
}

# Replace every DFFHQN flop by the SDFH flop of the same drive and Vt
# SDFH has only QN, like DFFHQN, so the data pins carry over unchanged and the chains invert.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
            error "scan: [$inst getName] is a $master, which has no scan swap"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
if {!$swapped} {
    error "scan: no flop to swap"
}
puts "scan: $swapped flops swapped to SDFH"

source $::env(FLU_ROOT)/flow/scan_timing.tcl
