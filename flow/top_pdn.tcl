# Top power grid

source $::env(FLU_PARAMETERS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 5.4 um, as in the partition: at 10.8 um the top dropped 2.55% against its 2.2% share in run 9, at the
# clock buffers of the north strip, and the rails' share of the drop grows with the square of the M5 pitch. The pitch
# and offset are set in flow/floorplan.py, which centres the channel between the stamp register files on two pairs.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::floorplan(core_strap_pitch) \
    -offset $::floorplan(core_strap_offset)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay each M7 strap as a pair of minimum-width lines between reserved tracks
# Reserved M7 tracks lie at 0.016 + 0.256 k um from the die origin. A strap takes the first and third free track of
# one period, and VSS the period after VDD.
set core_x [lindex $::floorplan(core) 0]
set period 0.256
set first [expr {0.016 + $period * (int(($core_x - 0.016) / $period) + 1) - $core_x}]
foreach line {1 3} {
    set offset [expr {$first + 0.064 * $line}]
    add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch $::floorplan(strap_pitch) -offset $offset -nets VDD
    set vss_offset [expr {$offset + $period}]
    add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch $::floorplan(strap_pitch) -offset $vss_offset -nets VSS
}

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts 80 nm apart along the strap, since pdngen's default pitch of 34 nm breaks the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
# At most 19 rows of M7 to M8 cuts under each M8 strap, centred: pdngen ends every M7 strap at the far edge of the
# last M8 strap it meets, and a full array of 21 rows left the outermost cut 4 nm inside the strap's end, below the
# 11 nm line-end enclosure (76 V7.M7.EN.1 markers along the north edge in run 14). 19 rows leave 82 nm.
add_pdn_connect -grid core -layers {M7 M8} -max_rows 19
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM and register file grid
# The macros are 8.36 um wide, narrower than the core's M5 pitch, so they get M5 straps of their own.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
