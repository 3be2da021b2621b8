# After the clock tree

# Time ports against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
