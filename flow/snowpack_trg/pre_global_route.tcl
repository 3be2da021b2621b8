# Top global route settings

# Keep a site free beside each tie cell
source $::env(FLOW_COMMON)/tie_padding.tcl

# Reserve less of met2 to met4
# The stock 20% left the channel mouths and the partitions' east edges a few
# tracks short. At this top's use of met2 to met4 (under a third) the router
# keeps 10% in hand there, and met1 keeps the stock share for pin access.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2-met4 0.1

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

# Protect the partitions' inputs with diodes
# The partition's view gives the metal that each input already carries inside
# it, and with the top's wire some of its configuration inputs break the met3
# side-area ratio, which the router's antenna check does not count at a
# macro's pin. A diode beside every input whose own ratio is over half the
# limit covers them.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set side_ratio_limit 400.0
set exposed {}
foreach lef $::env(ADDITIONAL_LEFS) {
    if {[file tail $lef] ne "trg_channel.lef"} continue
    set stream [open $lef]
    set text [read $stream]
    close $stream
    foreach {whole pin body} [regexp -all -inline {PIN (\S+)\n(.*?)END \1} $text] {
        if {![string match "*DIRECTION INPUT*" $body]} continue
        if {![regexp {ANTENNAGATEAREA ([0-9.]+)} $body -> gate]} continue
        if {![regexp {ANTENNAPARTIALMETALSIDEAREA ([0-9.]+) LAYER met3} $body -> side]} continue
        if {$side / $gate > $side_ratio_limit / 2} {
            lappend exposed $pin
        }

        # Take the clock input too
        # Its gate is one input buffer, and the top's clock leaf reaches it on
        # met3 over a length that the tree chooses. One leaf broke the met3
        # side-area ratio at sign-off (477 against 400). The partition's clock
        # pin has the name of the top's clock.
        if {[llength [get_clocks -quiet $pin]]} {
            lappend exposed $pin
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
# Place each diode just beyond the macros' 5 um halo, on its pin's edge
# A sample input's diode goes into the strip west of the stack, since one on
# the east edge drew the net across the whole partition.
set halo [expr {round(5.0 * $dbu)}]
set diode_width [$diode_master getWidth]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trg_channel"} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach pin $exposed {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {$x < $middle} {
            set diode_x [expr {[$box xMin] - $halo - $diode_width}]
        } else {
            set diode_x [expr {[$box xMax] + $halo}]
        }
        set diode [odb::dbInst_create $block $diode_master "[$inst getName]_[regsub -all {[\[\]]} $pin _]diode"]
        [$diode findITerm DIODE] connect $net
        $diode setLocation $diode_x [expr {$y - $y % round(2.72 * $dbu)}]
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
global_connect
detailed_placement
puts "pre_global_route: $diodes diodes at [llength $exposed] inputs of each partition"
