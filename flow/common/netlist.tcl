# Netlist of a stage

# Find the cells without function: taps, fill and decap
read_db $::env(NETLIST_DB)
set skipped {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *decap* [$master getName]]} {
            lappend skipped [$master getName]
        }
    }
}

# Write the netlist without them
write_verilog -remove_cells $skipped $::env(NETLIST_FILE)
puts "netlist: wrote [file tail $::env(NETLIST_FILE)] from [file tail $::env(NETLIST_DB)], without [llength $skipped] kinds of cells"
