# Abstract views of a level at one corner

# Read the corner's Liberty and the layout
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
puts "abstract: [file tail $::env(ABSTRACT_DB)] at corner $corner"

# Read constraints without drivers, against the tree once there is one
# The model would otherwise count the clock port's driving cell into every arc.
set built [expr {[scan [file tail $::env(ABSTRACT_DB)] %d] >= 4}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed stage, estimate an earlier one
if {[regexp {^(5_2|5_3|5_route|6_)} [file tail $::env(ABSTRACT_DB)]]} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Count latency from the clock port, without a source latency
set_clock_latency -source 0 [all_clocks]

# Write the timing model and, once, the LEF
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib
puts "abstract: wrote ${name}_$corner.lib"
if {$::env(ABSTRACT_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
    puts "abstract: wrote [file tail $::env(ABSTRACT_LEF)]"
}
