# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(FLU_SCAN_CHAINS)
set band [expr {2 * [$block getDbUnitsPerMicron]}]
set ::scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Order flops in bands of rows, north to south or back, alternating east and west
proc serpentine {flops southward band} {
    set rows {}
    foreach flop $flops {
        lassign $flop x y inst
        dict lappend rows [expr {$y / $band}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$southward} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# Cut a list into parts whose sizes differ by one at most
proc split_even {items parts} {
    set result {}
    set start 0
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set end [expr {($part + 1) * $count / $parts}]
        lappend result [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

# Add a placed buffer from one net to a new one
proc add_buffer {name input location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::scan_buffer $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $output
}

# Remove a tie cell or buffer that now drives nothing, and what fed only it
proc remove_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    remove_dead $upstream
}

# Find the buffered net of an input port, adding the buffer if the port has none
proc port_source {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create [ord::get_db_block] ${name}_scan_net]
        }
        return [$output getNet]
    }
    if {[llength $loads]} {
        error "scan: port $name already drives logic"
    }
    return [add_buffer [regsub -all {\W} ${name}_buffer _] $net [pin_location $bterm]]
}

# Drive an output port from a net through a new buffer
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    set output [add_buffer [regsub -all {\W} ${name}_buffer _] $net [pin_location $bterm]]
    $bterm connect $output
    remove_dead $old
}

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Whether a net reaches an output port, through buffers only
proc reaches_port {net name} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

# Net on a flop's QN, made if the flop had none
proc output_net {inst} {
    set pin [$inst findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create [ord::get_db_block] [regsub -all {\W} [$inst getName] _]_qn]
    }
    return [$pin getNet]
}

# Link a list of flops from a source net, returning the last flop's output net
proc link_chain {insts source} {
    foreach inst $insts {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $source
        set source [output_net $inst]
    }
    return $source
}

# Gather the scan flops
# Flops named by FLU_SCAN_EXCLUDE stay out of the chains, with SI on their D net so that shift leaves them as they
# are in capture.
set exclude [expr {[info exists ::env(FLU_SCAN_EXCLUDE)] ? $::env(FLU_SCAN_EXCLUDE) : {}}]
set matched {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set pattern ""
    foreach candidate $exclude {
        if {[string match $candidate $name]} {
            set pattern $candidate
        }
    }
    if {$pattern ne ""} {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect [[$inst findITerm D] getNet]
        dict incr matched $pattern
        puts "scan: $name left out of the chains"
        continue
    }
    lappend flops [list {*}[$inst getLocation] $inst]
}
foreach pattern $exclude {
    if {![dict exists $matched $pattern]} {
        error "scan: no flop matches $pattern in FLU_SCAN_EXCLUDE"
    }
}
if {[llength $flops] < $chain_count} {
    error "scan: [llength $flops] scan flops for $chain_count chains"
}
set flops [lsort -integer -index 0 $flops]

# Stitch the partition chains, each down the west half of its stripe and back up the east half
# A chain must not end on a synchronizer's first stage, so such a flop trades places with the one before it.
set sync_pattern [expr {[info exists ::env(FLU_SYNC_FIRST_STAGE)] ? $::env(FLU_SYNC_FIRST_STAGE) : ""}]
if {$::env(FLU_LEVEL) eq "pipe"} {
    set chain 0
    foreach stripe [split_even $flops $chain_count] {
        lassign [split_even $stripe 2] west east
        set order [concat [serpentine $west 1 $band] [serpentine $east 0 $band]]
        set insts [lmap flop $order {lindex $flop 2}]
        set last [lindex $insts end]
        if {$sync_pattern ne "" && [string match $sync_pattern [$last getName]]} {
            set insts [lreplace $insts end-1 end $last [lindex $insts end-1]]
        }
        set output [link_chain $insts [port_source "scan_in\[$chain\]"]]
        drive_port "scan_out\[$chain\]" $output
        puts "scan: chain $chain has [llength $insts] flops"
        incr chain
    }
}

# The instance that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock of a flop: clk_cfg if its clock comes through the configuration clock mux
proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return clk
        }
        if {[string match u_cfg_clock_mux* [$driver getName]]} {
            return clk_cfg
        }
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return clk
        }
        set net [$input getNet]
    }
    return clk
}

# Clock group of a flop: the net that the nearest clock gate, the clock mux or the port drives
# Buffers are followed up; a clock gate or any other driver ends the search.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Order the flops of one clock by clock group, each group as its own serpentine
# Groups follow each other by their centroids, north to south. Scan connections between flops behind different
# clock gates see the gates' subtrees apart: on top run 17, 70 scan inputs missed hold by up to 15.7 ps at the fast
# corner where the miss buffer's four gated groups were interleaved in one serpentine, with the clocks of two
# neighbours up to 54 ps apart. Grouped, a segment crosses between gates only once a group.
proc grouped_serpentine {flops band} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [clock_group [lindex $flop 2]] $flop
    }
    set centres {}
    dict for {group members} $groups {
        set x 0.0
        set y 0.0
        foreach flop $members {
            set x [expr {$x + [lindex $flop 0]}]
            set y [expr {$y + [lindex $flop 1]}]
        }
        set count [llength $members]
        lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $group]
    }
    set ordered {}
    foreach centre [lsort -real -decreasing -index 1 $centres] {
        lappend ordered [serpentine [dict get $groups [lindex $centre 2]] 1 $band]
    }
    return $ordered
}

# Link a list of flop runs from a source net, with delay stages between runs
# Each connection from one clock group into the next gets two x2 buffers at the receiving flop (about 20 ps at the
# fast corner), a placed hold cell that covers what the gates' subtrees leave apart once routed, where the
# repairs, on estimated parasitics, saw no miss.
set ::scan_link_stages 0
proc link_runs {runs source} {
    set first 1
    foreach run $runs {
        if {![llength $run]} continue
        if {!$first} {
            set inst [lindex $run 0 2]
            lassign [$inst getLocation] x y
            for {set stage 0} {$stage < 2} {incr stage} {
                set source [add_buffer scan_link_delay_${::scan_link_stages} $source [list $x $y]]
                incr ::scan_link_stages
            }
        }
        set source [link_chain [lmap flop $run {lindex $flop 2}] $source]
        set first 0
    }
    return $source
}

# Stitch each top segment in front of its partition chain
# Chain 4p + k runs from the top port through its share of the top flops into partition p's chain k, whose
# output reaches the top port in the RTL. Within a segment the clk_cfg flops follow the clk flops as one run, since
# every connection between the clocks needs hold buffers: on run 16, 190 such connections carried 1,187 of them.
# Within each clock the flops go by clock group (grouped_serpentine).
if {$::env(FLU_LEVEL) eq "top"} {
    set chain 0
    foreach segment [split_even $flops $chain_count] {
        set partition [expr {$chain / 4}]
        set inner [expr {$chain % 4}]
        set pipe [$block findInst u_pipe$partition]
        if {$pipe eq "NULL"} {
            error "scan: no partition u_pipe$partition"
        }
        set entry [$pipe findITerm "scan_in\[$inner\]"]
        set old [$entry getNet]
        $entry disconnect
        set by_clock [dict create clk {} clk_cfg {}]
        foreach flop $segment {
            dict lappend by_clock [flop_clock [lindex $flop 2]] $flop
        }
        set runs [concat [grouped_serpentine [dict get $by_clock clk] $band] \
            [grouped_serpentine [dict get $by_clock clk_cfg] $band]]
        set insts [concat {*}[lmap run $runs {lmap flop $run {lindex $flop 2}}]]
        set output [link_runs $runs [port_source "scan_in\[$chain\]"]]
        $entry connect $output
        remove_dead $old
        set exit [[$pipe findITerm "scan_out\[$inner\]"] getNet]
        if {![reaches_port $exit "scan_out\[$chain\]"]} {
            error "scan: u_pipe$partition scan_out\[$inner\] does not reach scan_out\[$chain\]"
        }
        puts "scan: chain $chain has [llength $insts] top flops ([llength [dict get $by_clock clk_cfg]] on clk_cfg)\
            in [llength $runs] clock groups and partition $partition chain $inner"
        incr chain
    }
    puts "scan: $::scan_link_stages delay stages between clock groups"
}
