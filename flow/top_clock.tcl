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
# The view's latest arc is the partition's latest register, and its registers and SRAM pins lie within about 35 ps
# before it. A top group's registers spread from about 18 ps before its mean to 50 ps after it, so a mean 35 ps
# before the partition's latest register centres both levels' windows on each other. (The rule was 50 ps while an
# SRAM pin lay 40 ps past the partition's registers.) The earliest arc is not used, because it lies further ahead than
# the partition's own register skew and need not be a register.
proc partition_latency {liberty_file} {
    lassign [clock_tree_paths $liberty_file] earliest latest
    return [expr {$latest - 35.0}]
}

# Clock arrival at one pin for each corner, in ps, midway between early and late
# A pin that clk does not reach, such as one on the configuration clock's tree, takes the clock that does.
proc pin_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set clocks [::clock_arrival::at_vertex $vertex rise]
    set corners [dict get $clocks [expr {[dict exists $clocks clk] ? "clk" : [lindex [dict keys $clocks] 0]}]]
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

# Taps of a built tree, as the output nets of the tap buffers
# The gates' shared delay stages and the trunk's repeaters are no taps.
proc find_clock_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^clock_(gates|registers)[a-z0-9_]*$|^clock_config$} $name] ||
            [string match *_repeater* $name] || [string match *_delay_* $name]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend taps [[$output getNet] getName]
        }
    }
    return $taps
}

# Groups that the tree balances, as {net head}
# A group is a register tap or the configuration clock's tap, led by the tap buffer's input, or one clock gate, led
# by its clock pin and named by its gated net. The second result maps each gates' tap to its gated nets.
proc clock_groups {taps} {
    set block [ord::get_db_block]
    set groups {}
    set gate_taps {}
    foreach tap $taps {
        set driver [clock_net_driver [$block findNet $tap]]
        if {![string match clock_gates* [$driver getName]]} {
            dict set groups $tap [$driver findITerm A]
            continue
        }
        set pending [list [$block findNet $tap]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} continue
                set load_inst [$load getInst]
                set master [[$load_inst getMaster] getName]
                if {[string match BUF* $master] && [[$load_inst findITerm Y] getNet] ne "NULL"} {
                    lappend pending [[$load_inst findITerm Y] getNet]
                } elseif {[string match ICG* $master]} {
                    set gated [[[$load_inst findITerm GCLK] getNet] getName]
                    dict set groups $gated $load
                    dict lappend gate_taps $tap $gated
                }
            }
        }
    }
    return [list $groups $gate_taps]
}

# The instance that drives a net, or an empty string
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Delay stages that already stand ahead of a group's head, as {prefix count}
proc clock_chain {head} {
    set prefix ""
    set count 0
    set net [$head getNet]
    while {1} {
        set driver [clock_net_driver $net]
        if {$driver eq "" || ![regexp {^(clock_delay[a-z_]*[0-9]+)_[0-9]+$} [$driver getName] -> found]} break
        if {$prefix ne "" && $found ne $prefix} break
        set prefix $found
        incr count
        set net [[$driver findITerm A] getNet]
    }
    return [list $prefix $count]
}

# Delay the partitions' clock pins that arrive a stage or more before the latest at the slow corner
# The trunk's segments to the four pins differ in length and repeaters, and on run 16 the partitions' clock pins
# spread over 31 ps at the slow corner once routed, which flat skew counts in full. A BUFx2 stage adds about 22 ps, so
# a pin gets one only where it arrives 15 ps or more early, and a stage never carries a pin more than 7 ps past the
# latest. (Stages added at any smaller gap raised all four pins by a stage in turn on the first trial.) The stages go
# in ahead of the buffer over each pin, and the other script runs before the first edit. Returns the stages added to
# each pin.
proc balance_partition_pins {before_edit} {
    set block [ord::get_db_block]
    set heads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "flu_pipe"} continue
        set driver [clock_net_driver [[$inst findITerm clk] getNet]]
        dict set heads [$inst getName] [$driver findITerm A]
    }
    set arrivals [dict map {name head} $heads {dict get [pin_arrival $name/clk] slow}]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "clock: partition clock pins [dict map {name ps} $arrivals {format %.1f $ps}] ps slow"
    set edited 0
    set added {}
    dict for {name head} $heads {
        set count [expr {max(int(floor(($latest - [dict get $arrivals $name]) / 22.0 + 0.3)), 0)}]
        dict set added $name $count
        if {$count == 0} continue
        if {!$edited} {
            uplevel #0 $before_edit
            set edited 1
        }
        set prefix clock_delay_[string map {u_ {}} $name]
        lassign [clock_chain $head] found stages
        add_stages $head $count $prefix [expr {$found eq $prefix ? $stages : 0}]
        puts "clock: $name clock pin delayed by $count stages"
    }
    return $added
}

# Delay of one stage of each group's chain at the slow corner, in ps, measured across the chain
# A group without a chain takes the mean of the others, or 22 ps when no group has one.
proc chain_stage_delays {groups} {
    set measured {}
    dict for {group head} $groups {
        lassign [clock_chain $head] prefix count
        if {$count == 0} continue
        set net [$head getNet]
        for {set stage 0} {$stage < $count} {incr stage} {
            set first [clock_net_driver $net]
            set net [[$first findITerm A] getNet]
        }
        set span [expr {[dict get [pin_arrival [clock_pin_name $head]] slow] -
            [dict get [pin_arrival [clock_pin_name [$first findITerm A]]] slow]}]
        dict set measured $group [expr {$span / $count}]
    }
    set fallback [expr {[dict size $measured] ? [mean [dict values $measured]] : 22.0}]
    puts [format "clock: stage delay %.1f ps slow, the mean of %d chains" $fallback [dict size $measured]]
    return [dict map {group head} $groups {
        expr {[dict exists $measured $group] ? [dict get $measured $group] : $fallback}
    }]
}

# Clock the exception queue's output registers late
# exq_ready keeps 450 ps of its cycle, and its buffer tree to the 129 output registers in the column east of pipe 3
# takes most of it: run 16 missed setup by 13.2 ps at 23 of them at SS. The column's tap drives only those registers,
# the queue's pointers and its count, whose worst paths onward had 205 ps or more, so it is balanced 30 ps late.
# The configuration clock's tap aims 25 ps early instead: with both corners loaded, the flow reads its registers
# 25 ps earlier at the slow corner than sign-off does (486.2 against 511.4 ps at global route on run 16,
# runs/flu_top_cfg_latency.rst), so they came out that much later than the others. The ECO finds the taps' nets
# renamed with _net, so an offset applies to either name.
set ::clock_group_offsets [dict create clock_registers_channel4 30.0 clock_config -25.0]

# Setup slack of the enable of a group's clock gate, in ps, or an empty string for a register tap
# A stage taken out ahead of a gate moves the gate's clock, and so its enable check, earlier by the stage's delay.
# On top run 32 the ECO's rebalance took one stage from each read gate of the command register, and the enable of
# u_command.g_read[2], fed from a partition's read strobe, started the ECO's repair at -28.6 ps.
proc gate_enable_slack {head} {
    set inst [$head getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return ""
    }
    return [get_property [get_pins [clock_pin_name [$inst findITerm ENA]]] slack_max]
}

# Add or remove delay stages until every group's mean register latency meets the target at the slow corner
# The update script brings the parasitics up to date before each round is measured, and the other script runs
# between the measurement and the edits. Groups that have no chain yet get one whose prefix ends in the given tag.
# A group whose stage delay is given starts from it, and its first round may change more than one stage. A stage
# comes out ahead of a clock gate only while the gate's enable keeps at least one stage's delay of setup slack.
proc balance_clock_groups {groups target rounds update before_edit tag {stage_delays {}}} {
    set stages {}
    set prefix {}
    set index 0
    dict for {group head} $groups {
        lassign [clock_chain $head] found count
        incr index
        dict set stages $group $count
        dict set prefix $group [expr {$found ne "" ? $found : "clock_delay${tag}$index"}]
    }
    set measured {}
    set stage_delay_of $stage_delays
    for {set round 0} {$round < $rounds} {incr round} {
        uplevel #0 $update
        set latencies [tap_latencies [dict keys $groups]]
        set enable_slacks [dict map {group head} $groups {gate_enable_slack $head}]
        uplevel #0 $before_edit
        set changed 0
        set means {}
        dict for {group head} $groups {
            if {![dict exists $latencies [list $group slow]]} {
                error "clock: no register found behind $group"
            }
            set now [mean [dict get $latencies [list $group slow]]]
            lappend means $now
            if {[dict exists $measured $group]} {
                lassign [dict get $measured $group] latency count
                set added [expr {[dict get $stages $group] - $count}]
                if {$added != 0} {
                    dict set stage_delay_of $group [expr {min(max(($now - $latency) / $added, 8.0), 30.0)}]
                }
            }
            dict set measured $group [list $now [dict get $stages $group]]
            set delay [expr {[dict exists $stage_delay_of $group] ? [dict get $stage_delay_of $group] : 15.0}]
            set tap [regsub {_net$} $group {}]
            set goal [expr {$target + ([dict exists $::clock_group_offsets $tap] ?
                [dict get $::clock_group_offsets $tap] : 0.0)}]
            set count [expr {round(($goal - $now) / $delay)}]
            if {$round == 0 && $count > 1 && ![dict exists $stage_delays $group]} {
                set count 1
            }
            if {$count > 0} {
                add_stages $head $count [dict get $prefix $group] [dict get $stages $group]
            } elseif {$count < 0 && [dict get $stages $group] > 0} {
                set count [expr {max($count, -[dict get $stages $group])}]

                # Keep one stage of the enable's slack ahead of a gate
                set slack [dict get $enable_slacks $group]
                if {$slack ne ""} {
                    set count [expr {max($count, -max(0, int(floor($slack / $delay)) - 1))}]
                }
                if {$count == 0} {
                    puts [format "clock: group %s mean %.1f ps, stages kept for its gate's enable, goal %.1f ps" \
                        $group $now $goal]
                    continue
                }
                remove_stages $head [expr {-$count}] [dict get $prefix $group]
            } else {
                continue
            }
            puts [format "clock: group %s mean %.1f ps, %+d stages of %.1f ps, goal %.1f ps" $group $now $count \
                $delay $goal]
            dict incr stages $group $count
            incr changed [expr {abs($count)}]
        }
        set means [lsort -real $means]
        puts [format "clock: round %d group means %.1f to %.1f ps slow against %.1f ps, %d stages changed" $round \
            [lindex $means 0] [lindex $means end] $target $changed]
        if {!$changed} break
    }
    set total 0
    dict for {group count} $stages {
        incr total $count
    }
    puts "clock: $total delay stages in [dict size $groups] groups"
}

# Keep the repair commands off the clock tree
# Setup repair cloned a register tap's buffer in run 9, and the clone drove three registers around the tap's delay
# chain, 150 ps early. Every buffer and inverter that drives a clock net is held while timing is repaired, with the
# net it drives, since the repair's gate cloning looks only at the driven net's hold. (The clone of a register tap
# in run 15, clone_1_clock_registers3, came from the tree builder instead: see flow/top_before_cts.tcl.) Clock gates
# stay free, since repair buffers the scan enable ahead of their SE pins.
proc hold_clock_tree {hold} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
        if {[$driver isDoNotTouch] == $hold && [$net isDoNotTouch] == $hold} continue
        $driver setDoNotTouch $hold
        $net setDoNotTouch $hold
        incr count
    }
    puts "clock: [expr {$hold ? {held} : {released}}] $count clock drivers and their nets"
}

# Buffer test_mode, which the constraints hold at 0
# Port buffering skips an input under case analysis, and repair leaves a constant net alone, so in run 9 the port
# drove its 560 um net itself and the clock mux's select saw 689 ps of slew. A buffer goes in at the port, and the
# case is lifted while the design is repaired, so that the net gets repeaters.
proc buffer_test_mode {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm test_mode]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[lindex $::floorplan(core) 3] - 2.0}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name test_mode_port -net_name test_mode_buffered
    puts [format "test_mode: buffered at %.2f %.2f um" $x $y]
}

# Repair slew and capacitance with test_mode free
proc repair_design_free {} {
    unset_case_analysis [get_ports test_mode]
    repair_design_helper
    set_case_analysis 0 [get_ports test_mode]
}

# Split clock leaves whose slew is over a limit at the slow corner
# The gated trees of the miss arbiter end in leaves up to 90 um wide along the partitions' north edge, and in run 9
# their far registers saw up to 204 ps of clock slew at TT. A leaf over the limit gets a second buffer of the same
# kind on the same input, placed at the centre of the half of its registers that lies furthest from the first.
# A leaf that also clocks an SRAM is split too, since run 16's reset register sat on such a leaf at 89 ps.
proc split_clock_leaves {limit before_edit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            # SRAM clock pins stay on the first buffer
            if {[string match fake* [$master getName]]} continue
            if {[$master isBlock] || [string match BUF* [$master getName]] ||
                ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK")} {
                set loads {}
                break
            }
            lappend loads $iterm
        }
        if {[llength $loads] < 4} continue
        foreach iterm $loads {
            set pin [get_pins -quiet [clock_pin_name $iterm]]
            if {$pin eq ""} {
                error "clock: the timer has no pin [clock_pin_name $iterm]"
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $limit} {
            lappend wide [list $net $driver $loads $worst]
        }
    }
    if {[llength $wide]} {
        uplevel #0 $before_edit
    }
    foreach candidate $wide {
        lassign $candidate net driver loads worst
        lassign [$driver getLocation] driver_x driver_y
        set ranked [lsort -real -decreasing -index 0 [lmap iterm $loads {
            lassign [$iterm getAvgXY] found x y
            list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y
        }]]
        set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
        set xs [lmap entry $far {lindex $entry 2}]
        set ys [lmap entry $far {lindex $entry 3}]
        set name [$driver getName]_split
        for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
            set name [$driver getName]_split$index
        }
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        foreach entry $far {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $output
        }
        puts [format "clock: split %s, %d of %d registers moved, worst slew %.1f ps" [$net getName] [llength $far] \
            [llength $loads] $worst]
        incr split
    }
    puts "clock: $split leaves split"
    return $split
}

# The timer's name of a database pin
proc clock_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
