# Synthesis for gatesyn

# Read a setting, or its default
proc env_or {name fallback} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $fallback
}

# Read the kit
puts "synth: reading [lmap lib $::env(SYNTH_LIB) {file tail $lib}] and LEF"
read_liberty {*}$::env(SYNTH_LIB)
set_dont_use -quiet [env_or SYNTH_DONT_USE {}]
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}[env_or ADDITIONAL_LEFS {}]
set_thread_count [env_or NUM_CORES 4]

# Keep registers as written
# Registers that are constant, equal or complementary from reset on would
# otherwise go or be joined, which the sign-off structure check can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with hardened blocks as boxes
set read_args {}
foreach folder [env_or VERILOG_INCLUDE_DIRS {}] {
    lappend read_args -include $folder
}
foreach module [env_or SYNTH_BLACKBOXES {}] {
    lappend read_args -blackbox $module
}
read_rtl -top $::env(DESIGN_NAME) {*}$read_args {*}$::env(VERILOG_FILES)

# Read the constraints
puts "synth: constraints [file tail $::env(SDC_FILE)] in mode [env_or SDC_MODE func]"
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep instantiated cells such as clock gates
foreach pattern [env_or SYNTH_KEEP_CELLS {}] {
    set cells [get_cells -quiet -filter "ref_name =~ $pattern" *]
    if {[llength $cells]} {
        puts "synth: keeping [llength $cells] cells of $pattern"
        set_dont_touch $cells
    }
}

# Synthesize
file mkdir $::env(SYNTH_REPORTS)
synthesize -stages $::env(SYNTH_STAGES)

# Report
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_design_area > $::env(SYNTH_REPORTS)/synth_area.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_checks -path_count 5 > $::env(SYNTH_REPORTS)/synth_paths.txt
report_design_area

# Write the netlist
write_netlist $::env(SYNTH_NETLIST)
puts "synth: wrote $::env(SYNTH_NETLIST)"
