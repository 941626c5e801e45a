# Top pins

source $::env(FLU_ROOT)/flow/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster flu_pipe]
lassign $::floorplan(die) die_x0 die_y0 die_x1 die_y1

# Place each pipe's request and result straight under the partition's own pins
set placed 0
foreach pipe {0 1 2 3} origin $::floorplan(pipe_x) {
    foreach mterm [$partition getMTerms] {
        set name [$mterm getName]
        if {![regexp {^(req|res)_(.*)$} $name -> interface field]} continue
        set box [$mterm getBBox]
        set x [expr {$origin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        edge_pin ${interface}${pipe}_$field $x south
        incr placed
    }
}

# Place the exception queue east of pipe 3, LSB first
set exception [ordered_ports {exq_valid exq_ready exq_data}]
edge_row $exception $::floorplan(exception_start) $::floorplan(exception_pitch) south
incr placed [llength $exception]

# Place clk at the centre of the north edge, with AXI4-Lite on both sides
set pitch $::floorplan(north_pitch)
set centre $::floorplan(centre)
set west [ordered_ports {rst_n cfg_rst_n cfg_phase s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_awprot s_axi_wvalid
    s_axi_wready s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp}]
set east [ordered_ports {s_axi_arvalid s_axi_arready s_axi_araddr s_axi_arprot s_axi_rvalid s_axi_rready s_axi_rdata
    s_axi_rresp scan_en test_mode}]
edge_pin clk $centre north
edge_row [lreverse $west] [expr {$centre - $pitch}] [expr {-$pitch}] north
edge_row $east [expr {$centre + $pitch}] $pitch north

# Place each pipe's scan ports over the west quarter of its partition
lassign $::floorplan(pipe_size) pipe_width pipe_height
foreach pipe {0 1 2 3} origin $::floorplan(pipe_x) {
    set names {}
    for {set chain [expr {4 * $pipe}]} {$chain < 4 * $pipe + 4} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    edge_row $names [expr {$origin + $pipe_width / 4}] [expr {4 * $::floorplan(track_pitch)}] north
}

check_pins_placed
puts "pins: $placed south pins and [expr {[llength $west] + [llength $east] + 33}] north pins placed"
