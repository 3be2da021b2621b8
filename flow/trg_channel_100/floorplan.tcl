# Channel partition floorplan hook

# Swap in scan flops
source $::env(FLOW_COMMON)/scan_swap.tcl
