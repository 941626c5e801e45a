# Broken flat timing constraints

source constraints/flu_top.sdc

# Ask one nanosecond more of every setup and hold check
set_clock_uncertainty -setup 1030 [all_clocks]
set_clock_uncertainty -hold 1008 [all_clocks]

# Delay the clock at one partition register by 700 ps
foreach pin [all_registers -clock_pins -clock clk] {
    if {[string match u_pipe2/* [get_full_name $pin]]} {
        set sink $pin
        break
    }
}
set driver [lindex [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"] 0]
set_assigned_delay -net -from $driver -to $sink 700
