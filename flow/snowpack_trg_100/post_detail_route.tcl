# Top detailed route hook

# Repair slews, loads and hold on the extracted routes
source $::env(ROUTED_REPAIR_TCL)

# Size up the drivers near the slew limit
source $::env(FLOW_COMMON)/routed_slew_sizing.tcl
