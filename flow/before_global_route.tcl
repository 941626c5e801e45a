# Before global routing

source $::env(FLU_ROOT)/flow/before_legalize.tcl
source $::env(FLU_ROOT)/flow/layers.tcl

# Give M6 its full remaining capacity
# M6 is the only horizontal layer over the SRAM row, since the SRAMs block M1 to M4. Its reserved tracks are already
# left out of the track grid and its straps are obstructions, so the common derating would count them twice.
set_global_routing_layer_adjustment M6 0
