# After the clock tree

# Read the constraints again on the built tree
# Port budgets then count from the mean clock arrival at the registers. ORFS has unset SDC_FILE by this stage, so the
# path comes from FLU_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLU_SDC)
source $::env(FLU_ROOT)/flow/scan_timing.tcl
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
source $::env(FLU_ROOT)/flow/before_legalize.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
