# flu_pipe flow settings

export DESIGN_NAME = flu_pipe
export DESIGN_NICKNAME = flu_pipe
export FLU_LEVEL = pipe
export FLU_MACROS = fakeram_256x128 fakeram_256x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Constraints
export SDC_FILE = $(FLU_ROOT)/constraints/flu_pipe.sdc
export FLU_SDC = $(SDC_FILE)

# Floorplan and routing rules
export MAX_ROUTING_LAYER = M6
export FLU_CLOCK_LAYERS = M5-M6
export FLU_RESERVED_LAYER = M6
export FLU_SCAN_CHAINS = 4
export PLACE_DENSITY = 0.62

# Repair slew to 20% below the limit in every stage, as the top does
# Partition run 19 ended its ECO with one pin over 320 ps: an INVx1 drives the 90 um wire up to a north output's
# port buffer at the top of a way channel, and read 322.9 ps after the second route, which repair had left under
# the limit on its estimate.
export SLEW_MARGIN = 20

# Clock tree and routing
export PRE_CTS_TCL = $(FLU_ROOT)/flow/before_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLU_ROOT)/flow/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLU_ROOT)/flow/pipe_after_global_route.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLU_ROOT)/flow/pipe_channels.tcl
export POST_GLOBAL_PLACE_TCL = $(FLU_ROOT)/flow/pipe_after_global_place.tcl
