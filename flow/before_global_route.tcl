# Before global routing

source $::env(FLU_ROOT)/flow/before_legalize.tcl
source $::env(FLU_ROOT)/flow/layers.tcl

# Derate M2 to M5 by 0.18 instead of 0.25
# With the SRAM clock twins on true leaves (partition run 21) the common derating left a total overflow of 53 on M6 after
# 30 rounds, and partition run 20 had needed 11. The router's own hint named 0.18, which converges in 9 rounds.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.18

# Give M6 its full remaining capacity
# M6 is the only horizontal layer over the SRAM row, since the SRAMs block M1 to M4. Its reserved tracks are already
# left out of the track grid and its straps are obstructions, so the common derating would count them twice.
set_global_routing_layer_adjustment M6 0
