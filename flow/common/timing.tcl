# Timing of a stage in one mode

# Read both corners and the layout
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(TIMING_DB)
set stage [file rootname [file tail $::env(TIMING_DB)]]
puts "timing: $stage in mode $::env(SDC_MODE)"

# Time the built tree once there is one
if {[scan $stage %d] >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC)
if {[scan $stage %d] >= 4} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed stage, estimate an earlier one
if {[regexp {^(5_2|5_3|5_route|6_)} $stage]} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {[scan $stage %d] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Report worst slack and the worst paths
foreach corner {slow fast} {
    puts "timing: corner $corner setup [format %.3f [sta::worst_slack -max -corner $corner]] hold [format %.3f [sta::worst_slack -min -corner $corner]]"
}
report_tns
report_wns
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
