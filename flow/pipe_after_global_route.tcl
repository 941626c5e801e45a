# Partition, after global routing

# Find the clock trunk as the rule report does
# The trunk is every net from the clk port, through buffers and inverters, to a clock gate's clock pin.
proc clock_trunk_nets {block} {
    set root [[$block findBTerm clk] getNet]
    set parent [dict create [$root getName] ""]
    set pending [list $root]
    set ends {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match ICG* $master]} {
                lappend ends [$net getName]
                continue
            }
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                if {[dict exists $parent [$next getName]]} continue
                dict set parent [$next getName] [$net getName]
                lappend pending $next
            }
        }
    }
    set trunk {}
    foreach name $ends {
        while {$name ne "" && $name ni $trunk} {
            lappend trunk $name
            set name [dict get $parent $name]
        }
    }
    return [lmap name $trunk {$block findNet $name}]
}

# List the trunk nets whose guides run below the clock layers
# A guide below them that stays within one gcell is the stack down to a pin and does not count.
proc lowered_trunk_nets {block trunk} {
    set lowest [lindex [split $::env(FLU_CLOCK_LAYERS) -] 0]
    set lowest [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
    set lowered {}
    foreach net $trunk {
        set length 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] >= $lowest} continue
            set box [$guide getBox]
            incr length [expr {abs([$box dx] - [$box dy])}]
        }
        if {$length > 0} {
            lappend lowered [$net getName]
            puts [format "trunk: %s guided %.2f um below %s" [$net getName] [expr {$length / 1000.0}] \
                [lindex [split $::env(FLU_CLOCK_LAYERS) -] 0]]
        }
    }
    return $lowered
}

set block [ord::get_db_block]
set trunk [clock_trunk_nets $block]
if {![llength $trunk]} {
    error "trunk: no clock trunk net found from clk"
}
puts "trunk: [llength $trunk] nets from clk to the clock gates"

# Route the lowered trunk nets again on the finished global route
# The global router lowers a held net's whole layer range when one of its edges finds M5 or M6 full at the moment the
# net's layers are assigned, before its last pass moves other nets away. With one layer in each direction a single
# full edge is enough. In the clean build of release 1.0 clknet_1_1__leaf_clk went to M4 for 17.3 um, and M5 and M6
# were free along its route once the global route had finished.
# An incremental route takes up only nets whose pins have changed, so each lowered net loses one pin in one round and
# gets it back in the next.
set lowered [lowered_trunk_nets $block $trunk]
if {[llength $lowered]} {
    set detached {}
    global_route -start_incremental
    foreach name $lowered {
        set net [$block findNet $name]
        set iterm [lindex [$net getITerms] 0]
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set iterm $candidate
            }
        }
        lappend detached $iterm $net
        $iterm disconnect
    }
    global_route -end_incremental
    global_route -start_incremental
    foreach {iterm net} $detached {
        $iterm connect $net
    }
    global_route -end_incremental
    if {[llength [lowered_trunk_nets $block $trunk]]} {
        error "trunk: nets still guided below the clock layers after a second global route"
    }
    puts "trunk: [llength $lowered] nets routed again on $::env(FLU_CLOCK_LAYERS)"

    # Write the guides again, since the stage wrote them before this hook
    write_guides $::env(RESULTS_DIR)/route.guide
}
