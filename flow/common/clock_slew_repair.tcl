# Clock slew repair on the routed layout

# Size up the clock drivers that come near the slew limit
# The tree is sized on estimated wires, and timing repair leaves clock nets
# alone. Routed, one of the top's gated trees came within 3% of the 0.5 ns
# limit in this extraction and 2% over it in the sign-off one. Every clock
# driver whose loads see more than CLOCK_SLEW_SHARE of the limit takes the
# next drive strength of its cell, and its nets are routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set limit [sta::max_slew_check_limit]
if {!($limit > 0)} {
    error "clock_slew_repair: no slew limit in the constraints"
}
set threshold [expr {$::env(CLOCK_SLEW_SHARE) * $limit}]
set db [ord::get_db]
set block [ord::get_db_block]
set sizes {1 2 3 4 6 8 12 16}
set swapped {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {![llength $pin]} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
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
        puts "clock_slew_repair: [$net getName] sees [format %.3f $worst] ns, and $master has no larger size"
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
        puts "clock_slew_repair: $name sees [format %.3f $worst] ns, [[$inst getMaster] getName] to $bigger"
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
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock.rpt -verbose 1
    puts "clock_slew_repair: [llength $swapped] drivers sized up, [dict size $touched] nets routed again"
} else {
    puts "clock_slew_repair: no clock net over [format %.3f $threshold] ns"
}
