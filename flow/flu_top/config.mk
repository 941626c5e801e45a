# flu_top flow settings

export DESIGN_NAME = flu_top
export DESIGN_NICKNAME = flu_top
export FLU_LEVEL = top
export FLU_MACROS = fakeram7_256x32 fakeregfile_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Partition views
FLU_ABSTRACT_DIR = $(FLU_BUILD)/flu_pipe/$(FLOW_VARIANT)/abstract
export FLU_BLOCK_LEFS = $(FLU_ABSTRACT_DIR)/flu_pipe.lef
export FLU_SLOW_BLOCK_LIBS = $(FLU_ABSTRACT_DIR)/flu_pipe_slow.lib
export FLU_FAST_BLOCK_LIBS = $(FLU_ABSTRACT_DIR)/flu_pipe_fast.lib
export FLU_TYPICAL_BLOCK_LIBS = $(FLU_ABSTRACT_DIR)/flu_pipe_typical.lib

# Read the partition as its Liberty cell
# Its RTL stays out, because the front end would give the instances parameters that the cell lacks. The partition's
# units are still read with the rest of the RTL, so synthesis also gets the views of their SRAMs.
export VERILOG_FILES := $(filter-out %/flu_pipe.sv,$(VERILOG_FILES))
export SYNTH_CANONICALIZE_TCL = $(FLU_ROOT)/flow/top_synth_memories.tcl
export ADDITIONAL_LIBS += $(FLU_KIT_LIB)/fakeram_256x128.lib $(FLU_KIT_LIB)/fakeram_256x64.lib

# Constraints
export SDC_FILE = $(FLU_ROOT)/constraints/flu_top.sdc
export FLU_SDC = $(SDC_FILE)

# Floorplan and routing rules
export MAX_ROUTING_LAYER = M7
export FLU_CLOCK_LAYERS = M6-M7
export FLU_RESERVED_LAYER = M7
export FLU_SCAN_CHAINS = 16
# The divider is clocked at the root, some 500 ps ahead of the registers around it, so it stays out of the chains.
# In them it missed hold by 231 ps at the next flop and loaded the configuration clock's source.
export FLU_SCAN_EXCLUDE = u_cfg_clock_div.clk_divided*
export PLACE_DENSITY = 0.55

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLU_ROOT)/flow/top_before_place.tcl
# The placer's congestion estimate counts the partitions' blocked layers, which no cell inflation can relieve, so it
# inflated the top's cells by two thirds over twenty rounds. Congestion is judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
# The placement optimizer after legalization left a padding fault between two padded cells, which fails the
# placement check, so it is off.
export ENABLE_DPO = 0

# Repair slew to 20% below the limit in every stage
# Routed wires read slower than the estimates that each stage repairs on. On run 16, the update bus's BUFx2 drivers
# read 277 ps on the first route and up to 420 ps after the ECO's second route, against the 320 ps limit.
export SLEW_MARGIN = 20

# Clock tree
# Repair hold to 0 ps at the top. The margin of the partition covers what flat timing loses inside it, and the top's
# paths into the partitions are timed through their views. With 10 ps, 5,005 of the top's endpoints fell
# inside the margin, and hold repair stopped at its buffer limit (RSZ-0060) after 9,990 buffers.
export HOLD_SLACK_MARGIN = 0
# The ECO on the routed layout repairs hold to 5 ps: its estimates miss the routed clock wires (flow/eco.tcl)
export FLU_ECO_HOLD_MARGIN = 5
export PRE_CTS_TCL = $(FLU_ROOT)/flow/top_before_cts.tcl
export POST_CTS_TCL = $(FLU_ROOT)/flow/top_after_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLU_ROOT)/flow/top_before_global_route.tcl
# The global route stage's own repair fixes hold without a bound and would stop at the buffer limit like the tree
# stage did, so it is skipped. The hook after global routing balances the tree again and repairs slew, setup and
# bounded hold on the global route's parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
# Route the most critical nets on the upper, less resistive layers
# In run 14 the 630 um path from rst_n to the exception queue's valid register missed setup by 116 ps at the slow
# corner; one of its repeaters drove 102 um of wire, nearly all of it on M2, in 138 ps.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 2
export POST_GLOBAL_ROUTE_TCL = $(FLU_ROOT)/flow/top_after_global_route.tcl

# Final report and layout
export PRE_FINAL_REPORT_TCL = $(FLU_ROOT)/flow/top_before_final_report.tcl
# The partition's own layout is merged into the top's GDS.
export ADDITIONAL_GDS = $(FLU_BUILD)/results/asap7/flu_pipe/$(FLOW_VARIANT)/6_final.gds
