# After resizing

# Repair setup on placement parasitics, ahead of legalization
# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing_helper -setup
