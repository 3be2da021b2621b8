# Top global route settings

# Keep a site free beside each tie cell
source $::env(FLOW_COMMON)/tie_padding.tcl

# Reserve less of met2 to met4
# The stock 20% left the channel mouths and the partitions' east edges a few
# tracks short. At this top's use of met2 to met4 (under a third) the router
# keeps 10% in hand there, and met1 keeps the stock share for pin access.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2-met4 0.1

# Make the spare cells
source $::env(SPARE_SCRIPT)

# Buffer the inputs that repair left bare
# Timing repair may take a port's buffer out, and every switching input must
# meet logic through a buffer or an inverter.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set port [$bterm getName]
    if {[llength [get_clocks -quiet $port]] || [string match clk_* $port]} continue
    set net [$bterm getNet]
    set bare 0
    foreach load [$net getITerms] {
        set cell [lindex [get_lib_cells -quiet */[[[$load getInst] getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set bare 1
        }
    }
    if {!$bare} continue
    set stem [regsub -all {[\[\]]} $port _]
    insert_buffer -buffer_cell $::env(SCAN_BUFFER) -net [get_nets [$net getName]] -buffer_name ${stem}buffer -net_name ${stem}buffered
    puts "pre_global_route: buffer on input $port"
}

# Partition inputs need no diode here
# Each partition puts a diode at every input pin, and its abstract declares
# that diffusion on met3, so this level's antenna repair and the sign-off
# check both count it at the pin. The earlier rule, a diode beside each input
# whose own ratio passed half the limit, is gone: the sign-off check of the
# release layouts passes every net at a partition pin without it.
