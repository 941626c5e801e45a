# Way channel blockages

# Keep logic out of the channel between the banks of each way
# Logic placed there, above all the write-bus drivers and their hold buffers, sends wide buses across the SRAM row,
# where M6 is the only horizontal layer. The blockages are soft, so repair buffers may still go beside the pins.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[regexp {g_way\\?\[(\d+)\\?\]\.u_way\.u_bank([01])\.u_ram$} [$inst getName] -> way bank]} {
        dict set banks $way $bank [$inst getBBox]
    }
}
set count 0
dict for {way pair} $banks {
    set left [dict get $pair 0]
    set right [dict get $pair 1]
    set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $blockage setSoft
    incr count
}
if {$count != 4} {
    error "channels: $count way channels found, 4 expected"
}
puts "channels: $count way channels blocked for placement"
