# Top, synthesis: map register arrays to flip-flops before synthesis reshapes them

# Synthesis widened the aging activity map, 128 words of 16 bits, into 32 words of 64 bits, so that in run 14 512 of
# its registers carried the names of other bits and 384 had no partner in the RTL, and the RTL-to-netlist comparison
# failed on them. Mapped here, each array keeps one register for each bit of the RTL, under the RTL's name.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
