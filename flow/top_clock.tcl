# Top clock tree helpers

# Load the clock arrival procedures that the constraints use
# The database's own constraints are the ones written at placement, which do not source them.
source /opt/signoff/sdc.tcl

# Register instances below a clock net, each with the tap it hangs on
# Buffers and clock gates are followed down. The result maps an instance name to the tap's name. Names are kept
# without escapes, because the database and the timer escape brackets differently.
proc tap_sinks {block tap_net_name} {
    set sinks {}
    set pending [list [$block findNet $tap_net_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                dict set sinks [string map {\\ {}} [$inst getName]] $tap_net_name
            }
        }
    }
    return $sinks
}

# Earliest and latest register of the partition behind its clock pin, in ps, from its view
proc clock_tree_paths {liberty_file} {
    set channel [open $liberty_file]
    set text [read $channel]
    close $channel
    set found {}
    foreach type {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
        if {![regexp $pattern $text -> value]} {
            error "clock: no ${type}_clock_tree_path arc in $liberty_file"
        }
        lappend found $value
    }
    return $found
}

# Latency that the top's registers aim at behind a partition's clock pin, in ps
# The view's latest arc is the partition's latest register. The top aims 50 ps earlier, half the skew limit, so that
# the registers of both levels can share one window that ends at that register. The earliest arc is not used, because
# it lies further ahead than the partition's own register skew and need not be a register.
proc partition_latency {liberty_file} {
    lassign [clock_tree_paths $liberty_file] earliest latest
    return [expr {$latest - 50.0}]
}

# Clock arrival at one pin for each corner, in ps, midway between early and late
proc pin_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set corners [dict get [::clock_arrival::at_vertex $vertex rise] clk]
    return [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
}

# Latency of every register behind the taps, as {{tap corner} {ps ...}}
proc tap_latencies {taps} {
    set block [ord::get_db_block]
    set owner {}
    foreach tap $taps {
        set owner [dict merge $owner [tap_sinks $block $tap]]
    }
    set found {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set inst [string map {\\ {}} [get_full_name [$pin instance]]]
            if {![dict exists $owner $inst]} continue
            dict for {corner seconds} $corners {
                dict lappend found [list [dict get $owner $inst] $corner] [expr {$seconds * 1e12}]
            }
        }
    }
    return $found
}

# Target latency of the top's registers at each corner: the partitions' mean register latency
proc partition_target {} {
    set block [ord::get_db_block]
    set internal [dict create slow [partition_latency $::env(FLU_SLOW_BLOCK_LIBS)] \
        fast [partition_latency $::env(FLU_FAST_BLOCK_LIBS)]]
    set sums {}
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "flu_pipe"} continue
        dict for {corner ps} [pin_arrival [$inst getName]/clk] {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $ps}]
        }
        incr count
    }
    return [dict map {corner sum} $sums {expr {$sum / $count + [dict get $internal $corner]}}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Print insertion delay and skew per tap and against the partitions
# A partition counts with its clock pin's arrival plus the view's latest register, and its earliest arc is printed
# beside it.
proc report_top_clock {taps} {
    set block [ord::get_db_block]
    set latencies [tap_latencies $taps]
    foreach corner $::env(CORNERS) {
        set all {}
        foreach tap $taps {
            if {![dict exists $latencies [list $tap $corner]]} continue
            set values [lsort -real [dict get $latencies [list $tap $corner]]]
            set all [concat $all $values]
            puts [format "clock: corner %s tap %s registers %d insertion %.1f to %.1f ps mean %.1f ps" $corner \
                $tap [llength $values] [lindex $values 0] [lindex $values end] [mean $values]]
        }
        set all [lsort -real $all]
        puts [format "clock: corner %s top registers %d insertion %.1f to %.1f ps skew %.1f ps" $corner \
            [llength $all] [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

        set liberty [expr {$corner eq "slow" ? $::env(FLU_SLOW_BLOCK_LIBS) : $::env(FLU_FAST_BLOCK_LIBS)}]
        lassign [clock_tree_paths $liberty] earliest latest
        set flat $all
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "flu_pipe"} continue
            set pin [dict get [pin_arrival [$inst getName]/clk] $corner]
            puts [format "clock: corner %s %s clock pin %.1f ps, earliest arc %.1f ps, latest register %.1f ps" \
                $corner [$inst getName] $pin [expr {$pin + $earliest}] [expr {$pin + $latest}]]
            lappend flat [expr {$pin + $latest}]
        }
        set flat [lsort -real $flat]
        puts [format "clock: corner %s top registers and partitions' latest %.1f to %.1f ps skew %.1f ps" $corner \
            [lindex $flat 0] [lindex $flat end] [expr {[lindex $flat end] - [lindex $flat 0]}]]
    }
}

# Insert a chain of buffers ahead of a pin, and return the number of stages added
proc add_stages {head count prefix first} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set net [$head getNet]
    lassign [$head getAvgXY] found x y
    $head disconnect
    for {set stage $first} {$stage < $first + $count} {incr stage} {
        set buffer [odb::dbInst_create $block $master ${prefix}_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $head connect $net
    return $count
}

# Take the last stages of a chain out again
proc remove_stages {head count prefix} {
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [$head getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {![string match ${prefix}_* [$driver getName]]} {
            error "clock: [$driver getName] is no stage of $prefix"
        }
        set input [[$driver findITerm A] getNet]
        $head disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $head connect $input
    }
}
