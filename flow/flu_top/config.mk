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
export ADDITIONAL_LIBS += $(FLU_KIT_LIB)/fakeram_256x128.lib $(FLU_KIT_LIB)/fakeram_256x64.lib

# Constraints
export SDC_FILE = $(FLU_ROOT)/constraints/flu_top.sdc
export FLU_SDC = $(SDC_FILE)

# Floorplan and routing rules
export MAX_ROUTING_LAYER = M7
export FLU_CLOCK_LAYERS = M6-M7
export FLU_RESERVED_LAYER = M7
export FLU_SCAN_CHAINS = 16
export PLACE_DENSITY = 0.55

# Placement
# The placer's congestion estimate counts the partitions' blocked layers, which no cell inflation can relieve, so it
# inflated the top's cells by two thirds over twenty rounds. Congestion is judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
