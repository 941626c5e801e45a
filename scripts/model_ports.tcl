# Port tables of a timing model

# Note the port that each generated clock is derived from
# A generated clock's arcs can only be related to a port of the model. Its insertion from that port, through the
# divider, is kept by leaving its source latency propagated.
proc note_generated_clock_sources {} {
    set ::generated_clock_ports {}
    rename ::create_generated_clock ::create_generated_clock_noted
    proc ::create_generated_clock {args} {
        set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
        set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
        dict set ::generated_clock_ports $name [get_full_name $source]
        uplevel 1 [list create_generated_clock_noted {*}$args]
    }
}

proc restore_generated_clock_command {} {
    rename ::create_generated_clock {}
    rename ::create_generated_clock_noted ::create_generated_clock
}

# Zero the source latency of the clocks defined on ports only
proc zero_port_clock_latency {} {
    foreach clock [all_clocks] {
        if {![$clock is_generated]} {
            set_clock_latency -source 0 $clock
        }
    }
}

# Name the port that a clock is measured from
proc clock_port {clock} {
    set name [get_name $clock]
    if {[info exists ::generated_clock_ports] && [dict exists $::generated_clock_ports $name]} {
        return [dict get $::generated_clock_ports $name]
    }
    foreach pin [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $pin]] ne ""} {
            return [get_full_name $pin]
        }
    }
    return $name
}

proc to_ps {seconds} {
    sta::time_sta_ui $seconds
}

# Measure clock to output at each output
# The worst register path of each edge is taken, since a path from an input is a feedthrough. The delay counts from
# the clock edge at the clock's port.
proc measure_outputs {} {
    set found {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set worst ""
            foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 20 \
                             -endpoint_path_count 20] {
                if {[$end is_unconstrained] || [[[[$end path] start_path] pin] is_top_level_port]} continue
                set launch [get_property $end startpoint_clock]
                set delay [to_ps [expr {[$end data_arrival_time] - [$launch time rise]}]]
                if {$worst eq "" || $delay > [lindex $worst 1]} {
                    set worst [list [clock_port $launch] $delay]
                }
            }
            if {$worst ne ""} {
                dict set found $name $edge [list {*}$worst [get_property $port slew_max_$edge]]
            }
        }
    }
    return $found
}

# Measure clock to output at each external load
# OpenSTA keeps each net's reduced parasitics with the load that it was first timed with, so reread must read the
# parasitics again after every change of load.
proc characterize_outputs {loads reread} {
    set series {}
    foreach load $loads {
        set_load $load [all_outputs]
        uplevel #0 $reread
        dict for {name edges} [measure_outputs] {
            dict for {edge figure} $edges {
                lassign $figure clock delay slew
                dict lappend series [list $name $edge $clock] $load $delay $slew
            }
        }
        puts "model_ports: outputs timed at $load fF of external load"
    }
    set tables {}
    dict for {key figures} $series {
        if {[llength $figures] != 3 * [llength $loads]} {
            error "model_ports: [join $key] is not timed at every load"
        }
        dict set tables {*}$key $figures
    }
    return $tables
}

# Measure setup and hold at each input captured by a generated clock
# The margins are those of the model writer. Setup is the data delay from the port less the capture clock's latency
# plus the setup time, and hold the latency less the delay plus the hold time.
proc characterize_generated_inputs {} {
    set checks {}
    if {![llength [lmap clock [all_clocks] {expr {[$clock is_generated] ? $clock : [continue]}}]]} {
        return $checks
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach {check side} {setup max hold min} {
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 \
                                 -endpoint_path_count 1] {
                    if {[$end is_unconstrained] || ![$end is_check]} continue
                    set clock [$end target_clk]
                    if {![$clock is_generated]} continue
                    set path [$end path]
                    set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
                    set latency [$end target_clk_delay]
                    set margin [expr {$check eq "setup" ? $delay - $latency + [$end margin] \
                                          : $latency - $delay + [$end margin]}]
                    dict set checks $name $check [clock_port $clock] $edge [to_ps $margin]
                }
            }
        }
    }
    return $checks
}

proc number_list {values} {
    join [lmap value $values {format %.5f $value}] ", "
}

proc output_group {indent clock capacitance loads figures} {
    set index [number_list [lmap load $loads {expr {$capacitance + $load}}]]
    set text [list "${indent}timing() \{" "$indent  related_pin : \"$clock\";" "$indent  timing_type : rising_edge;"]
    foreach edge {rise fall} {
        if {![dict exists $figures $edge $clock]} continue
        set delays {}
        set slews {}
        foreach {load delay slew} [dict get $figures $edge $clock] {
            lappend delays $delay
            lappend slews $slew
        }
        foreach {table values} [list cell_$edge $delays ${edge}_transition $slews] {
            lappend text "$indent  $table\(port_load\) \{" "$indent    index_1(\"$index\");" \
                "$indent    values(\"[number_list $values]\");" "$indent  \}"
        }
    }
    lappend text "$indent\}"
    return $text
}

proc check_group {indent clock check edges} {
    set text [list "${indent}timing() \{" "$indent  related_pin : \"$clock\";" "$indent  timing_type : ${check}_rising;"]
    dict for {edge margin} $edges {
        lappend text "$indent  ${edge}_constraint(scalar) \{" "$indent    values(\"[format %.5f $margin]\");" "$indent  \}"
    }
    lappend text "$indent\}"
    return $text
}

# Rewrite the model's output tables and add the generated clocks' checks
# Every output's clocked arcs are replaced by the measured tables, indexed by the pin's own capacitance plus each
# external load, and arcs of the checks are added to their inputs. Returns the number of pins changed.
proc rewrite_model {path loads outputs checks} {
    set in [open $path]
    set lines [split [read $in] "\n"]
    close $in
    set text {}
    set depth 0
    set pin ""
    set skip_depth -1
    set changed 0
    foreach line $lines {
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {[regexp {^\s*cell\s*\(} $line]} {
            lappend text "  lu_table_template(port_load) \{" "    variable_1 : total_output_net_capacitance;" \
                "    index_1(\"[number_list $loads]\");" "  \}"
        }
        if {$skip_depth >= 0} {
            incr depth [expr {$opens - $closes}]
            if {$depth <= $skip_depth} {
                set skip_depth -1
            }
            continue
        }
        if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent name]} {
            set pin $name
            set pin_depth $depth
            set pin_indent "$indent  "
            set capacitance ""
        } elseif {$pin ne "" && $capacitance eq "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;} $line -> value]} {
            set capacitance $value
        } elseif {$pin ne "" && [dict exists $outputs $pin] && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set skip_depth $depth
            incr depth [expr {$opens - $closes}]
            continue
        }
        incr depth [expr {$opens - $closes}]
        if {$pin ne "" && $depth == $pin_depth} {
            if {[dict exists $outputs $pin]} {
                set clocks [lsort -unique [concat {*}[lmap edge {rise fall} {
                    expr {[dict exists $outputs $pin $edge] ? [dict keys [dict get $outputs $pin $edge]] : {}}}]]]
                foreach clock $clocks {
                    lappend text {*}[output_group $pin_indent $clock $capacitance $loads [dict get $outputs $pin]]
                }
                incr changed
            }
            if {[dict exists $checks $pin]} {
                dict for {check clocks} [dict get $checks $pin] {
                    dict for {clock edges} $clocks {
                        lappend text {*}[check_group $pin_indent $clock $check $edges]
                    }
                }
                incr changed
            }
            set pin ""
        }
        lappend text $line
    }
    if {$depth != 0} {
        error "model_ports: unbalanced braces in $path"
    }
    set out [open $path w]
    puts -nonewline $out [join $text "\n"]
    close $out
    return $changed
}

# Measure each input's setup and hold at each slew at the input
# The model writer times every input with a sharp edge and writes its setup and hold as scalars, and its margins
# leave out the constraints' early and late derates: rst_n's setup came out 17.8 ps short of the partition's own
# timing at the slow corner. Each input is therefore timed with the constraints' derates from a zero input delay at
# the edge of its clock's port, with no clock uncertainty, at each transition. A slack then gives the margin itself:
# setup is the period less the setup slack, and hold the negated hold slack. Returns the margins in ps by check and
# edge. The inputs are left at that delay and the clocks without uncertainty, which the later output tables do not
# read.
proc characterize_input_transitions {transitions} {
    set inputs [all_inputs -no_clocks]
    set port_clocks [lmap clock [all_clocks] {expr {[$clock is_generated] ? [continue] : $clock}}]
    if {[llength $port_clocks] != 1} {
        error "model_ports: input margins need exactly one port clock, not [llength $port_clocks]"
    }
    set clock [lindex $port_clocks 0]
    set period [to_ps [$clock period]]
    set_input_delay 0 -clock $clock $inputs
    set_clock_uncertainty 0 [all_clocks]
    set margins {}
    foreach transition $transitions {
        set_input_transition $transition $inputs
        foreach port $inputs {
            set name [get_full_name $port]
            foreach {check side} {setup max hold min} {
                foreach edge {rise fall} {
                    set slack [get_property $port slack_${side}_$edge]
                    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                    set margin [expr {$check eq "setup" ? $period - $slack : -$slack}]
                    dict lappend margins [list $name $check $edge] $margin
                }
            }
        }
        puts "model_ports: inputs timed at $transition ps of transition"
    }
    set_input_transition 0 $inputs
    # An input that is not timed at every transition (test_mode, held by case analysis) keeps the writer's scalars
    set tables {}
    set untimed {}
    dict for {key values} $margins {
        if {[llength $values] != [llength $transitions]} {
            lappend untimed [join $key]
            continue
        }
        dict set tables {*}$key $values
    }
    if {[llength $untimed]} {
        puts "model_ports: [llength $untimed] input checks not timed at every transition keep their scalars: [join $untimed {, }]"
    }
    return $tables
}

# Write each input's setup and hold as tables over the input's transition
# Every scalar rise or fall constraint of a setup_rising or hold_rising arc of a measured input becomes the table of
# its measured margins. Returns the number of constraints rewritten. A constraint of a measured input that can't be read, or
# no constraint rewritten at all, stops the run; measured inputs without such arcs are named in the log.
proc rewrite_input_checks {path transitions tables} {
    set in [open $path]
    set lines [split [read $in] "\n"]
    close $in
    set text {}
    set pin ""
    set check ""
    set pending ""
    set changed 0
    set done {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^\s*cell\s*\(} $line]} {
            lappend text "  lu_table_template(input_transition) \{" \
                "    variable_1 : constrained_pin_transition;" "    index_1(\"[number_list $transitions]\");" "  \}"
        }
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
            set check ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> kind]} {
            set check $kind
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set check ""
        } elseif {$check ne "" && [dict exists $tables $pin $check] &&
                  [regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$} $line -> indent edge]} {
            set next [lindex $lines [expr {$i + 1}]]
            set close [lindex $lines [expr {$i + 2}]]
            if {![regexp {^\s*values\("([-0-9.eE]+)"\);\s*$} $next -> value] || ![regexp {^\s*\}\s*$} $close]} {
                error "model_ports: unread $edge constraint of $pin in $path"
            }
            if {![dict exists $tables $pin $check $edge]} {
                error "model_ports: $pin has a $check $edge constraint but no measured $edge slack"
            }
            set values [dict get $tables $pin $check $edge]
            lappend text "$indent${edge}_constraint(input_transition) \{" \
                "$indent  index_1(\"[number_list $transitions]\");" "$indent  values(\"[number_list $values]\");" \
                "$indent\}"
            incr i 2
            incr changed
            dict set done $pin 1
            continue
        }
        lappend text $line
    }
    set unwritten [lmap name [dict keys $tables] {expr {[dict exists $done $name] ? [continue] : $name}}]
    if {[llength $unwritten]} {
        puts "model_ports: [llength $unwritten] measured inputs have no setup or hold arc in $path: $unwritten"
    }
    if {!$changed} {
        error "model_ports: no input constraint rewritten in $path"
    }
    set out [open $path w]
    puts -nonewline $out [join $text "\n"]
    close $out
    return $changed
}
