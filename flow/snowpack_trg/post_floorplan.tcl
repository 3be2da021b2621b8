# Top floorplan hook

# Swap in scan flops
source $::env(FLOW_COMMON)/scan_swap.tcl

# Read the constraints again
# The swap replaces each register by a new instance of the same name, which
# drops every exception that named the old one, the crossings' bounds among them.
read_sdc $::env(LEVEL_SDC)
