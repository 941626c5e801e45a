# Broken partition rules

read_db $::env(FLU_GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m6 [$tech findLayer M6]
set die [$block getDieArea]

# Draw a signal wire along the reserved M6 track at y = 0.016 + 0.256 x 200 um
set victim [$block findNet [[[$block findBTerm req_valid] getNet] getName]]
set wire [$victim getWire]
if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $victim]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $m6 ROUTED
set track [expr {16 + 256 * 200}]
$encoder addPoint 20000 $track
$encoder addPoint 40000 $track
$encoder end

# Add 20 um of M2 to the clock root net, away from every pin
set root [[$block findBTerm clk] getNet]
set wire [$root getWire]
if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $root]
}
$encoder append $wire
$encoder newPath $m2 ROUTED
$encoder addPoint 60009 90045
$encoder addPoint 80009 90045
$encoder end

# Slide a scan flop against its west neighbour
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]
set box [$flop getBBox]
set west ""
foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst eq $flop || [$other yMin] != [$box yMin] || [$other xMax] > [$box xMin]} continue
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {$west eq "" || [$other xMax] > [[$west getBBox] xMax]} {
        set west $inst
    }
}
$flop setPlacementStatus PLACED
$flop setLocation [[$west getBBox] xMax] [$box yMin]

write_db $::env(FLU_BAD_DB)
puts "rule_bad: wrote $::env(FLU_BAD_DB) with a wire on [$victim getName], M2 on [$root getName] and\
    [$flop getName] against [$west getName]"
