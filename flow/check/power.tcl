# Power of the final netlists over one run's activity

# Read the typical views and both netlists
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_PARTITION_NETLIST)

# Keep the hierarchy, so that the partition's parasitics and activity land in each instance
link_design -hier $::env(POWER_TOP)
set run $::env(POWER_RUN)
puts "power: $run: linked [llength [get_cells -hierarchical *]] instances"

# Time the built tree in func
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read the top's parasitics, then the partition's into each instance
read_spef $::env(POWER_TOP_SPEF)
set partitions [get_cells -filter "ref_name =~ trg_channel*" *]
if {[llength $partitions] != 4} {
    puts "power: $run: FAIL found [llength $partitions] partition instances, expected 4"
    exit 1
}
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(POWER_PARTITION_SPEF)
}
puts "power: $run: nets [llength [get_nets -hierarchical *]]"
report_parasitic_annotation

# Count the drivers without parasitics that drive a load
# An output that drives nothing, such as a spare cell's or an unused SRAM
# read port's, has no wire and so no parasitics.
with_output_to_variable unannotated_report { report_parasitic_annotation -report_unannotated }
set loaded 0
set loadless 0
foreach line [split $unannotated_report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "power: $run: FAIL unannotated driver $name is not a pin"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
    } else {
        incr loadless
    }
}
puts "power: $run: unannotated drivers with loads $loaded, without loads $loadless"

# Annotate the run's activity
read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Report power by group, then the banks alone
report_power -digits 6
set banks [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
puts "power: $run: banks [llength $banks]"
report_power -instances $banks -digits 6
puts "power: $run: done"
