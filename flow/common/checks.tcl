# Layout checks for one mode

# Read the kit at the slow corner and the layout
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set faults 0
set mode $::env(SDC_MODE)
puts "checks: [file tail $::env(CHECK_DB)] in mode $mode, constraints [file tail $::env(LEVEL_SDC)]"

# Record query patterns that match nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [::checked_QUERY -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        ::checked_QUERY {*}$args
    }]
}

# Record the ports that a set_max_delay starts from, and the pins it ends at
set ::bounded_ports {}
set ::bounded_pins {}
rename ::set_max_delay ::checked_set_max_delay
proc ::set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
        foreach object [lindex $args $from+1] {
            set name [get_full_name $object]
            if {[llength [::checked_get_ports -quiet $name]]} {
                lappend ::bounded_ports $name
            }
        }
    }
    set to [lsearch -exact $args -to]
    if {$to >= 0} {
        foreach object [lindex $args $to+1] {
            lappend ::bounded_pins [get_full_name $object]
        }
    }
    ::checked_set_max_delay {*}$args
}

# Read the constraints
read_sdc $::env(LEVEL_SDC)
foreach miss $::unmatched {
    puts "checks: FAULT constraint matches nothing: $miss"
    incr faults
}
estimate_parasitics -placement

# Look for unconstrained endpoints and other setup faults
# An asynchronous input, such as a reset pin, is bounded by set_max_delay
# alone and has no input delay, as sign-off asks. Such ports are taken off the
# list of inputs without a delay. A pin that such a port alone drives, such
# as a partition's reset input behind the test-mode bypass, has no arrival and
# shows as an unconstrained endpoint: it is taken off that list only where a
# set_max_delay names it as its end. The pins of spare cells (spare_cNN_*)
# are taken off every list, since a spare is tied off and unused until an ECO
# uses it. Every other line of the report is a fault.
set spare_pattern {^spare_c[0-9]+_[^/]*/}
set spare_reason "spare, tied off and unused until an ECO uses it"
with_output_to_variable setup_report { check_setup -verbose }
set kept {}
set exempt {}
set bounded_ends {}
set spare_pins {}
set header ""
set items {}
set spared 0
foreach line [concat [split $setup_report "\n"] [list "end"]] {
    if {[regexp {^\S} $line]} {
        if {$header ne "" && ([llength $items] || !($spared || [string match "*missing set_input_delay*" $header] || [string match "*unconstrained endpoint*" $header]))} {
            lappend kept $header {*}$items
        }
        set header $line
        set items {}
        set spared 0
    } elseif {[regexp $spare_pattern [string trim $line]]} {
        lappend spare_pins [string trim $line]
        incr spared
    } elseif {[string match "*missing set_input_delay*" $header] && [string trim $line] in $::bounded_ports} {
        lappend exempt [string trim $line]
    } elseif {[string match "*unconstrained endpoint*" $header] && [string trim $line] in $::bounded_pins} {
        lappend bounded_ends [string trim $line]
    } elseif {[string trim $line] ne ""} {
        lappend items $line
    }
}
set setup_report [join $kept "\n"]
if {[llength $exempt]} {
    puts "checks: [llength $exempt] inputs bounded by set_max_delay alone: [join $exempt {, }]"
}
if {[llength $bounded_ends]} {
    puts "checks: [llength $bounded_ends] endpoints without arrival, bounded by set_max_delay: [join $bounded_ends {, }]"
}
if {[llength $spare_pins]} {
    puts "checks: [llength $spare_pins] spare cell pins left out of the setup check ($spare_reason): [join $spare_pins {, }]"
}
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    puts "checks: FAULT timing setup is not clean"
    incr faults
}
with_output_to_variable unconstrained_report { report_checks -unconstrained -path_delay max -format end -group_path_count 5 }
puts $unconstrained_report

# Check that every macro is placed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        puts "checks: FAULT macro $name is not placed"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "checks: FAULT macro $name lies outside the core"
        incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "checks: FAULT macro $name is off the manufacturing grid"
        incr faults
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "checks: FAULT macros $name and [$other getName] overlap"
            incr faults
        }
    }
}
puts "checks: [llength $macros] macros"

# Check that every supply pin is connected to a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 10} {
                puts "checks: FAULT [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    puts "checks: FAULT $open_supplies supply pins unconnected"
    incr faults
}

# Check that each supply net reaches its pins
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "checks: FAULT supply [$net getName]: $message"
        incr faults
    }
}

# Trace the scan chains from each scan input, through buffers, to its output
# Each step gives the next flop's scan data pin, a hardened block's scan
# input, or else the output ports reached.
proc scan_next {net} {
    set seen {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst]
            }
            if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] &&
                [$inst findITerm "scan_out\[$bit\]"] ne "NULL"} {
                return [list block $inst $bit]
            }
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list ports $ports]
}
if {[info exists ::env(SCAN_CHAINS)]} {
    set scan_in [expr {[info exists ::env(SCAN_IN)] ? $::env(SCAN_IN) : "scan_in"}]
    set scan_out [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "scan_out"}]
    set chained {}
    set index [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
    # Chains below the first of SCAN_CHAINS pass through hardened blocks
    set indices {}
    for {set chain 0} {$chain < $index} {incr chain} {
        lappend indices $chain
    }
    foreach entry $::env(SCAN_CHAINS) {
        for {set count [lindex [split $entry :] 1]} {$count > 0} {incr count -1} {
            lappend indices [llength $indices]
        }
    }
    foreach index $indices {
        set length 0
        set through ""
        set hop [scan_next [[$block findBTerm "$scan_in\[$index\]"] getNet]]
        while {[lindex $hop 0] in {flop block}} {
            if {[lindex $hop 0] eq "block"} {
                lassign $hop - inst bit
                if {$through ne ""} break
                set through "[$inst getName] chain $bit, "
                set hop [scan_next [[$inst findITerm "$scan_out\[$bit\]"] getNet]]
                continue
            }
            set flop [lindex $hop 1]
            if {[dict exists $chained $flop]} break
            dict set chained $flop $index
            incr length
            set hop [scan_next [[$flop findITerm Q] getNet]]
        }
        if {[lindex $hop 0] ne "ports" || "$scan_out\[$index\]" ni [lindex $hop 1]} {
            puts "checks: FAULT scan chain $index breaks after ${through}$length flops"
            incr faults
        } else {
            puts "checks: scan chain $index has ${through}$length flops"
        }
    }

    # Count the scan flops off every chain, spares apart
    set loose 0
    set spare_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[regexp $spare_pattern "[$inst getName]/"]} {
            if {[dict exists $chained $inst]} {
                puts "checks: FAULT spare flop [$inst getName] is on scan chain [dict get $chained $inst]"
                incr faults
            } else {
                lappend spare_flops [$inst getName]
            }
        } elseif {![dict exists $chained $inst]} {
            incr loose
        }
    }
    if {[llength $spare_flops]} {
        puts "checks: [llength $spare_flops] spare flops on no chain (spare, on no chain until an ECO uses it): [join $spare_flops {, }]"
    }
    if {$loose} {
        puts "checks: FAULT $loose scan flops are on no chain"
        incr faults
    }
}

# Report
if {$faults} {
    puts "checks: FAIL, $faults faults in mode $mode"
    exit 1
}
puts "checks: PASS in mode $mode"
