# Scan path timing in the flow

# Give the paths from scan_en the shift period, and keep their hold check at the launch edge
# The flow times one mode, func with scan_en left free, so that repair also sees the shift paths. scan_en is 0 in
# func and only changes in shift, at the 10000 ps clock. Paths into SI keep the full clock rate, because sign-off
# times them in func too. Sign-off times func and shift apart and reads none of this.
set scan_enable [get_ports scan_en]
set_multicycle_path -setup 10 -from $scan_enable
set_multicycle_path -hold 9 -from $scan_enable
puts "scan timing: paths from scan_en on the shift period"
