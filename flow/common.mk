# Aalenian-FLU flow settings shared by both levels

export PLATFORM = asap7
export FLU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLU_BUILD ?= $(FLU_ROOT)/build/flow
export WORK_HOME = $(FLU_BUILD)
export FLOW_VARIANT ?= base
export FLU_LEVEL_BUILD = $(FLU_BUILD)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
FLU_KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLU_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
export FLU_MACRO_LIBS = $(foreach macro,$(FLU_MACROS),$(FLU_KIT_LIB)/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(FLU_MACROS),$(FLU_KIT_LEF)/$(macro).lef) $(FLU_BLOCK_LEFS)
export ADDITIONAL_LIBS = $(FLU_MACRO_LIBS) $(FLU_SLOW_BLOCK_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FLU_MACRO_LIBS) $(FLU_SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FLU_MACRO_LIBS) $(FLU_FAST_BLOCK_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FLU_MACRO_LIBS) $(FLU_TYPICAL_BLOCK_LIBS)

# Cells kept out of the flow
# The platform sets DONT_USE_CELLS and MAKE_TRACKS after this file, so both are overrides. DFFHQx4 has no scan twin.
# Synthesis maps to LVT only, because ABC given both flavours puts a third of the cells on SLVT. The choice follows
# the step, because any target may start synthesis again when the RTL changes.
FLU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ifneq ($(filter do-yosys do-yosys-canonicalize,$(MAKECMDGOALS)),)
override export DONT_USE_CELLS = $(FLU_DONT_USE) *_ASAP7_75t_SL
else
override export DONT_USE_CELLS = $(FLU_DONT_USE)
endif
override export MAKE_TRACKS = $(FLU_ROOT)/flow/tracks.tcl

# Synthesis
export VERILOG_FILES ?= $(FLU_ROOT)/rtl/flu_pkg.sv $(filter-out %/flu_pkg.sv,$(sort $(wildcard $(FLU_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export TIE_SEPARATION = 5

# Floorplan
export FLU_PARAMETERS = $(FLU_LEVEL_BUILD)/floorplan.tcl
-include $(FLU_LEVEL_BUILD)/floorplan.mk
export FASTROUTE_TCL = $(FLU_ROOT)/flow/layers.tcl
export FOOTPRINT_TCL = $(FLU_ROOT)/flow/$(FLU_LEVEL)_pins.tcl
export POST_FLOORPLAN_TCL = $(FLU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLU_ROOT)/flow/$(FLU_LEVEL)_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLU_ROOT)/flow/$(FLU_LEVEL)_pdn.tcl
export POST_PDN_TCL = $(FLU_ROOT)/flow/after_pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLU_ROOT)/flow/after_global_place.tcl
export POST_RESIZE_TCL = $(FLU_ROOT)/flow/after_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLU_ROOT)/flow/before_legalize.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLU_ROOT)/flow/before_legalize.tcl

# Clock tree and routing
export PRE_CTS_TCL = $(FLU_ROOT)/flow/before_legalize.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLU_ROOT)/flow/before_legalize.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLU_ROOT)/flow/after_cts.tcl

# Repair hold to 10 ps, which covers the 4 to 6 ps that flat timing loses inside a partition
export HOLD_SLACK_MARGIN = 10

# Final layout
# The kit ships its SRAMs and register file without layout, so their cells stay empty in the merged GDS.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLU_ROOT)/flow/before_final_report.tcl

# Time mode flow, which is func with scan_en free, so that repair also sees the shift paths
export SIGNOFF_MODE = flow
