# Partition pins

source $::env(FLU_ROOT)/flow/pins.tcl
lassign $::floorplan(die) die_x0 die_y0 die_x1 die_y1
set centre [expr {($die_x0 + $die_x1) / 2}]

# Place request and result on the south edge, LSB first
set south [ordered_ports {req_valid req_ready req_data res_valid res_data}]
set pitch $::floorplan(south_pitch)
set first [on_track [expr {$centre - ([llength $south] - 1) * $pitch / 2}]]
edge_row $south $first $pitch south

# Place everything else on the north edge with clk and rst_n in the middle
# rst_n sits beside clk because the top feeds it from its own north-edge centre to all four copies, and the middle
# of the edge keeps the longest of those wires shortest.
set inputs [ordered_ports {scan_in scan_en test_mode upd_valid upd_op upd_way upd_index upd_data}]
set outputs [ordered_ports {upd_rvalid upd_rdata upd_rerr miss_valid miss_key miss_pkey miss_index miss_occupied
    miss_uncorr hit_valid hit_way hit_index hit_sticky err_corr err_uncorr scan_out}]
set north [concat $inputs $outputs]
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle rst_n clk]
set pitch $::floorplan(north_pitch)
edge_row $north [on_track [expr {$centre - $middle * $pitch}]] $pitch north

check_pins_placed
puts "pins: [llength $south] south and [llength $north] north pins placed"
