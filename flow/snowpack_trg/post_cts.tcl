# Top after the clock tree

# Time ports against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reorder the scan chains by clock leaf
source $::env(FLOW_COMMON)/scan_reorder.tcl
estimate_parasitics -placement

# Clock the record capture registers ahead of their partition
# The tree builder puts each channel's capture gate at the end of a branch,
# so the capture registers take the clock about 0.1 ns after the partition's
# own registers at ff, and timing repair then pads every record bit for hold.
# Each capture gate moves up its branch, to the first net of the same sense
# that comes early enough to give the record word its hold margin. The
# record's setup has over 7 ns in hand, so the earlier capture costs nothing.
proc escaped {name} {
    regsub -all {(^|[^\\])([][])} $name {\1\\\2}
}
proc tree_cell {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}
proc inverting {inst} {
    get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_inverter
}
proc earliest {pin} {
    get_property [get_pins [escaped $pin]] arrival_min_rise
}
proc latest {pin} {
    get_property [get_pins [escaped $pin]] arrival_max_rise
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set block [ord::get_db_block]
set hold_goal [expr {$::env(HOLD_SLACK_MARGIN) + $::env(CAPTURE_HOLD_GUARD)}]

# Find the mean clock arrival of the registers at the slow corner
# Spare flops have their clock tied, so they have no arrival and are left
# out; with them in, the mean was minus infinity and no capture gate move
# was held back.
set arrivals {}
foreach inst [$block getInsts] {
    if {![regexp {__s?df} [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set arrival [latest [$inst getName]/CLK]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
    }
}
if {![llength $arrivals]} {
    error "post_cts: no register has a clock arrival"
}
set mean_late [mean $arrivals]
set earliest_allowed [expr {$mean_late - $::env(CAPTURE_EARLY_LIMIT)}]
puts [format "post_cts: %d registers, mean clock arrival %.3f ns at the slow corner" [llength $arrivals] $mean_late]
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_write_crossbar\.capture\\?\[(\d+)\\?\]\.u_capture_gate\.u_cell$} [$inst getName] -> channel]} {
        lappend gates $channel $inst
    }
}
if {[llength $gates] != 8} {
    error "post_cts: found [expr {[llength $gates] / 2}] capture gates, expected 4"
}
set moved 0
foreach {channel gate} $gates {
    set clock_pin [$gate findITerm CLK]
    set gated_net [[$gate findITerm GCLK] getNet]

    # Find the capture registers behind the gate
    set registers {}
    set nets [list $gated_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {[tree_cell $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[[$load getMTerm] getName] eq "CLK"} {
                lappend registers [$inst getName]
            }
        }
    }
    set worst ""
    foreach register $registers {
        set slack [get_property [get_pins [escaped $register]/D] slack_min]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "post_cts: no capture registers behind [$gate getName]"
    }
    set need [expr {$hold_goal - $worst}]
    set gate_arrival [earliest [$gate getName]/CLK]
    set gate_late [latest [$gate getName]/CLK]
    set capture_late [mean [lmap register $registers { latest $register/CLK }]]
    puts [format "post_cts: capture %s: %d registers, worst hold slack %.3f ns, clock %.3f ns" \
        $channel [llength $registers] $worst $gate_arrival]
    if {$need <= 0} continue

    # Walk up the branch to a net of the same sense that is early enough
    set net [$clock_pin getNet]
    set inversions 0
    set target ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![tree_cell $inst]} break
        if {[inverting $inst]} {
            incr inversions
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
        if {$inversions % 2} continue
        set pin [$inst getName]/[[$input getMTerm] getName]
        if {$capture_late - ($gate_late - [latest $pin]) < $earliest_allowed} {
            puts "post_cts: capture $channel: [$net getName] would clock the registers too early at the slow corner"
            break
        }
        set gain [expr {$gate_arrival - [earliest $pin]}]
        set target [list $net $gain]
        if {$gain >= $need} break
    }
    if {$target eq ""} {
        puts "post_cts: capture $channel: no earlier net of the same sense"
        continue
    }
    lassign $target net gain
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
    puts [format "post_cts: capture %s: gate moved from %s to %s, %.3f ns earlier, %.3f ns asked" \
        $channel [$old_net getName] [$net getName] $gain $need]

    # Remove the tree cells left without loads
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set driver [$old_net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set up "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set up [$iterm getNet]
            }
        }
        puts "post_cts: capture $channel: removed [$inst getName], now without loads"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        set old_net $up
    }
}
if {$moved} {
    estimate_parasitics -placement
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
