# Constraints of one mode, written whole

# Read the final layout and its cells
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SDC_DB)
puts "write_sdc: [file tail $::env(SDC_SOURCE)] in mode $::env(SDC_MODE) on [file tail $::env(SDC_DB)]"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

# Write them with every file they source folded in
write_sdc $::env(SDC_OUT)
puts "write_sdc: wrote [file tail $::env(SDC_OUT)]"
