# Slew sizing on the routed layout

# Size up the drivers that come near the slew limit
# The tree is sized on estimated wires, and timing repair leaves clock nets
# alone. Routed, one of the top's gated trees came within 3% of the 0.5 ns
# limit in this extraction and 2% over it in the sign-off one. Hold repair
# puts its weakest buffers at the driver of a long net, and the repair after
# routing leaves them: at the 1.0 ns limit such nets read 0.79 to 0.90 ns
# here and 1.01 to 1.08 ns in the sign-off extraction, whose slow corner takes
# the maximum RC.
# Every driver whose loads see more than CLOCK_SLEW_SHARE of the limit on a
# clock net, or SIGNAL_SLEW_SHARE on a signal net, takes the next drive
# strength of its cell, and its nets are routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Read the design-wide limit from the constraints as read
# The timer's own limit query gives the limit of the worst pin, which can be
# an SRAM input held tighter by its Liberty.
set constraints [file join $::env(RESULTS_DIR) routed_slew_sizing.sdc]
write_sdc -no_timestamp $constraints
set channel [open $constraints]
set limits [regexp -all -inline -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $channel]]
close $channel
if {[llength $limits] != 2 || !([lindex $limits 1] > 0)} {
    error "routed_slew_sizing: no single design-wide slew limit in the constraints"
}
set limit [lindex $limits 1]
puts [format "routed_slew_sizing: design-wide slew limit %.3f ns" $limit]
set shares [dict create CLOCK $::env(CLOCK_SLEW_SHARE) SIGNAL $::env(SIGNAL_SLEW_SHARE)]
set db [ord::get_db]
set block [ord::get_db_block]
set sizes {1 2 3 4 6 8 12 16}
set swapped {}
foreach net [$block getNets] {
    if {![dict exists $shares [$net getSigType]]} continue
    set threshold [expr {[dict get $shares [$net getSigType]] * $limit}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set worst 0.0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {![llength $pin]} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    foreach bterm [$net getBTerms] {
        set port [get_ports -quiet [$bterm getName]]
        if {[llength $port]} {
            set worst [expr {max($worst, [get_property $port slew_max])}]
        }
    }
    if {$worst <= $threshold} continue

    # Take the next size of the same cell
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} continue
    set bigger ""
    foreach next $sizes {
        if {$next > $size && [$db findMaster $stem$next] ne "NULL"} {
            set bigger $stem$next
            break
        }
    }
    if {$bigger eq ""} {
        puts "routed_slew_sizing: [$net getName] sees [format %.3f $worst] ns, and $master has no larger size"
        continue
    }
    lappend swapped [list $inst $bigger [$net getName] $worst]
}

# Swap, legalize and route the touched nets again
if {[llength $swapped]} {
    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    foreach item $swapped {
        lassign $item inst bigger name worst
        puts "routed_slew_sizing: $name sees [format %.3f $worst] ns, [[$inst getMaster] getName] to $bigger"
        $inst swapMaster [$db findMaster $bigger]
    }
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]}]
        if {!$moved} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach item $swapped {
        set inst [lindex $item 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_sizing.rpt -verbose 1
    puts "routed_slew_sizing: [llength $swapped] drivers sized up, [dict size $touched] nets routed again"
} else {
    puts [format "routed_slew_sizing: no net over %.3f ns (clock) or %.3f ns (signal)" \
        [expr {[dict get $shares CLOCK] * $limit}] [expr {[dict get $shares SIGNAL] * $limit}]]
}
