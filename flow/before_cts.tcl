# Before the clock tree

source $::env(FLU_ROOT)/flow/before_legalize.tcl

# Estimate clock wires on M5
# The platform estimates clock wire at 51 ohm/um, while M5 has 19. The trunk is held to M5 and M6, so the default
# would size the tree for wire that it never uses.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own and clock them well ahead of the registers.
# They are hung on the nearest register leaf of their own net after the tree is built.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $::env(FLU_MACROS)} continue
            lappend ::sram_clock_nets [$inst getName] [[$iterm getMTerm] getName] [$net getName]
            $iterm disconnect
        }
    }
}
if {![llength $::sram_clock_nets]} {
    error "sram clock: no macro clock pin found"
}
puts "sram clock: [expr {[llength $::sram_clock_nets] / 3}] macro clock pins taken off the tree"
