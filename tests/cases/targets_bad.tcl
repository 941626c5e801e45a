# Broken block targets

# Move two in three of the partition's LVT cells to SLVT and cut the top fifth off its core
set pipe [odb::dbDatabase_create]
odb::read_db $pipe $::env(FLU_GOOD_PIPE_DB)
set block [[$pipe getChip] getBlock]
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[incr index] % 3 == 0} continue
    set twin [$pipe findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 5}]]
odb::write_db $pipe $::env(FLU_BAD_PIPE_DB)
puts "targets_bad: $swapped cells to SLVT and the core cut by a fifth in $::env(FLU_BAD_PIPE_DB)"

# Widen the channel east of u_pipe2 and stretch the die
set top [odb::dbDatabase_create]
odb::read_db $top $::env(FLU_GOOD_TOP_DB)
set block [[$top getChip] getBlock]
set partition [$block findInst u_pipe3]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 8000}] $y
$partition setPlacementStatus FIRM
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 900000}] [$die yMax]]
odb::write_db $top $::env(FLU_BAD_TOP_DB)
puts "targets_bad: u_pipe3 moved 8 um east and the die widened to 900 um in $::env(FLU_BAD_TOP_DB)"
