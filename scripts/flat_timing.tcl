# Flat timing of flu_top with its four partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
file mkdir $out

proc figure {key args} {
    puts "flat_timing: $key [join $args]"
}

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

# Record the inputs
foreach name {FLAT_TOP_NETLIST FLAT_PIPE_NETLIST FLAT_TOP_SPEF FLAT_PIPE_SPEF FLAT_SDC} {
    figure input $mode $corner $::env($name)
}

# Read the cell and macro views of the corner
set process [dict get {slow SS fast FF} $corner]
foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib.gz]
    }
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $kit/$macro.lib
}

# Link both levels
# A cell without a view must stop the session, so no black boxes are made.
set link_make_black_boxes 0
read_verilog $::env(FLAT_PIPE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design flu_top
figure instances [llength [get_cells -hierarchical *]]

# Read the parasitics of the top and of each partition copy
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach partition $::partitions {
        read_spef -path $partition $::env(FLAT_PIPE_SPEF)
    }
}
read_parasitics

# Read the constraints as sign-off does, with the tree built
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, because OpenSTA times a load set after read_spef wrongly until then
read_parasitics

# Check annotation
# A driver without parasitics counts only where its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        incr missing
        continue
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr missing
    }
}
figure unannotated_loaded_drivers $missing

# Slack and worst paths
foreach {check side} {setup max hold min} {
    figure ${check}_wns [ps [sta::worst_slack_cmd $side]]
    figure ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
    foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        figure ${check}_path [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 \
        -fields {slew capacitance input_pin} > $out/$check.rpt

    # Paths across each partition boundary
    # Each partition's worst path is written as soon as it is found, because a later search frees the paths of the
    # one before. report_checks with every partition pin in -through stopped on a garbled option name in the
    # installed OpenSTA.
    set report $out/${check}_crossing.rpt
    close [open $report w]
    foreach partition $partitions {
        set paths [find_timing_paths -path_delay $side -through [get_pins $partition/*] -group_path_count 3 \
                       -endpoint_path_count 1 -sort_by_slack]
        set worst none
        if {[llength $paths]} {
            set worst [format %.1f [get_property [lindex $paths 0] slack]]
            sta::redirect_file_append_begin $report
            sta::report_path_ends [lrange $paths 0 0]
            sta::redirect_file_end
        }
        foreach path $paths {
            figure ${check}_crossing_path $partition [format %.1f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
        }
        figure ${check}_crossing_wns $partition $worst
    }
}

# Clock arrival at every register and macro clock pin
# A register whose output carries a clock, such as the divider, is marked as a source and kept out of the skew.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        dict set sinks [get_full_name $pin] $pin
    }
}

# Find the registers that drive a generated clock
# The walk goes back from each generated clock's source through buffers, inverters and the clock mux.
set clock_sources [dict create]
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set pending {}
foreach clock [all_clocks] {
    lappend pending {*}[get_property $clock sources]
}
set visited [dict create]
while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [get_full_name $pin]] || [dict size $visited] > 1000} continue
    dict set visited [get_full_name $pin] 1
    if {[catch {get_cells -quiet -of_objects $pin} cells] || $cells eq ""} continue
    # A pin on a partition's boundary gives the partition's instance and its own
    foreach cell $cells {
        if {[dict exists $registers [get_full_name $cell]]} {
            dict set clock_sources [get_full_name $cell] 1
            continue
        }
        if {![regexp {^(BUF|INV|CKINV|HB|AO22)} [get_property $cell ref_name]]} continue
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $input]
            if {$net ne "" && $net ne "NULL"} {
                lappend pending {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
            }
        }
    }
}
figure clock_source_registers [dict size $clock_sources] {*}[dict keys $clock_sources]

set arrivals [open $out/clock_pins.txt w]
puts $arrivals "# pin cell clock edge late_ps early_ps role"
set counted 0
dict for {name pin} $sinks {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $master] ? "fall" : "rise"}]
    set vertex [lindex [$pin vertices] 0]
    set clock none
    foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
            set time($side) none
            continue
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time($side) [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
    }
    set role [expr {[dict exists $clock_sources [get_full_name $cell]] ? "source" : "sink"}]
    puts $arrivals "$name $master $clock $edge $time(max) $time(min) $role"
    incr counted
}
close $arrivals
figure clock_pins $counted

# Skew between launching and capturing registers
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set skew [sta::redirect_string_end]
set file [open $out/clock_skew.rpt w]
puts $file $skew
close $file
figure done
