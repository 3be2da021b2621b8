# Scan chain wire length

# Print a report line
set report_channel ""
proc say {text} {
    puts "scan_wires: $text"
    if {$::report_channel ne ""} {
        puts $::report_channel "scan_wires: $text"
    }
}

# Stop with a failure
proc fail {message} {
    say "FAIL, $message"
    exit 1
}

# Read the database
if {![info exists ::env(SCAN_WIRES_DB)] || $::env(SCAN_WIRES_DB) eq ""} {
    fail "SCAN_WIRES_DB is not set"
}
set db_file $::env(SCAN_WIRES_DB)
if {![file isfile $db_file] || ![file readable $db_file]} {
    fail "missing database $db_file"
}
if {[info exists ::env(SCAN_WIRES_REPORT)] && $::env(SCAN_WIRES_REPORT) ne ""} {
    file mkdir [file dirname $::env(SCAN_WIRES_REPORT)]
    set report_channel [open $::env(SCAN_WIRES_REPORT) w]
}
say "database [file normalize $db_file]"
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "no block in $db_file"
}
set dbu [$block getDbUnitsPerMicron]

# Stop on a database without routing
set routed_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne "" && ![$wire isGlobalWire]} {
        incr routed_nets
    }
}
say "block [$block getName], [llength [$block getInsts]] instances, $routed_nets of [llength [$block getNets]] nets routed"
if {$routed_nets == 0} {
    fail "no routed wires in [$block getName]"
}

# Sort masters into buffers, scan flops, partitions and others
# A buffer is any cell with exactly one signal input and one signal output,
# so inverters and delay cells count too. Antenna diodes are no load.
proc master_kind {master} {
    set name [$master getName]
    if {[dict exists $::master_kinds $name]} {
        return [dict get $::master_kinds $name]
    }
    set inputs 0
    set outputs 0
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend terms [$mterm getName]
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    if {[$master getType] eq "CORE_ANTENNACELL" || [string match -nocase *diode* $name]} {
        set kind diode
    } elseif {[$master isBlock]} {
        set kind [expr {[lsearch -glob $terms {scan_in\[*}] >= 0 && [lsearch -glob $terms {scan_out\[*}] >= 0 ? "partition" : "other"}]
    } elseif {"SCD" in $terms} {
        set kind flop
    } elseif {$inputs == 1 && $outputs == 1} {
        set kind buffer
    } else {
        set kind other
    }
    dict set ::master_kinds $name $kind
    return $kind
}
set master_kinds {}

# Name and place pins
proc pin_name {pin} {
    lassign $pin type object
    if {$type eq "bterm"} {
        return [$object getName]
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc pin_centre {pin} {
    set box [[lindex $pin 1] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# List the loads of a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[master_kind [[$iterm getInst] getMaster]] eq "diode"} continue
        lappend loads [list iterm $iterm]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list bterm $bterm]
        }
    }
    return $loads
}

# Tell the scan role of a load
# Gives scd, partition, port or buffer, or an empty string for logic.
proc load_role {pin} {
    lassign $pin type object
    if {$type eq "bterm"} {
        return [expr {[string match {scan_out\[*\]} [$object getName]] ? "port" : ""}]
    }
    set kind [master_kind [[$object getInst] getMaster]]
    set term [[$object getMTerm] getName]
    if {$kind eq "flop" && $term eq "SCD"} {
        return scd
    }
    if {$kind eq "partition" && [string match {scan_in\[*\]} $term]} {
        return partition
    }
    if {$kind eq "buffer"} {
        return buffer
    }
    return ""
}

# Find the output net of a buffer
proc buffer_output {iterm} {
    foreach other [[$iterm getInst] getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getSigType] ni {POWER GROUND}} {
            return [list $other [$other getNet]]
        }
    }
    return [list "" NULL]
}

# Tell whether every load of a net ends in the scan chains
# A buffer with its output left open, such as an antenna load, drives no
# logic and does not make the net shared.
proc scan_only {net} {
    set name [$net getName]
    if {[dict exists $::scan_only_nets $name]} {
        return [dict get $::scan_only_nets $name]
    }
    dict set ::scan_only_nets $name 0
    set result 1
    foreach load [net_loads $net] {
        set role [load_role $load]
        if {$role eq "buffer"} {
            set next [lindex [buffer_output [lindex $load 1]] 1]
            if {$next ne "NULL" && $next ne "" && ![scan_only $next]} {
                set result 0
            }
        } elseif {$role eq ""} {
            set result 0
        }
    }
    dict set ::scan_only_nets $name $result
    return $result
}
set scan_only_nets {}

# Follow a net through buffers to its scan loads
# Each result is the scan load and its path, a list of net, driver pin and
# load pin.
proc scan_loads {net driver path} {
    set found {}
    foreach load [net_loads $net] {
        set role [load_role $load]
        set step [concat $path [list [list $net $driver $load]]]
        if {$role in {scd partition port}} {
            lappend found [list $load $role $step]
        } elseif {$role eq "buffer"} {
            if {[llength $path] > 64} {
                fail "buffer path from [pin_name $driver] is longer than 64 nets"
            }
            lassign [buffer_output [lindex $load 1]] output next
            if {$next ne "NULL" && $next ne ""} {
                lappend found {*}[scan_loads $next [list iterm $output] $step]
            }
        }
    }
    return $found
}

# Measure a net of a hop
# A scan-only net counts its routed length. A shared net counts the
# Manhattan distance between its two pins on the chain, because its wire
# also serves logic.
proc step_length {step} {
    lassign $step net driver load
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq "" || [$wire isGlobalWire]} {
        fail "net [$net getName] from [pin_name $driver] has no routing"
    }
    if {[scan_only $net]} {
        return [list 1 [expr {[$wire getLength] / double($::dbu)}]]
    }
    lassign [pin_centre $driver] x0 y0
    lassign [pin_centre $load] x1 y1
    return [list 0 [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]]
}

# Find the chains from the ports
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    fail "no scan_in port in [$block getName]"
}
foreach chain $chains {
    if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        fail "scan_in\[$chain\] has no port scan_out\[$chain\]"
    }
}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index] && $index ni $chains} {
        fail "scan_out\[$index\] has no port scan_in\[$index\]"
    }
}
say "[llength $chains] chains, scan_in\[[lindex $chains 0]\] to scan_in\[[lindex $chains end]\]"

# Trace every chain
set hops {}
set seen_flops {}
set total [dict create hops 0 flops 0 scan_only_hops 0 scan_only 0.0 shared_hops 0 shared 0.0 link_hops 0 link 0.0]
foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set drivers [list [list [list bterm $bterm] [$bterm getNet]]]
    set counts [dict create hops 0 flops 0 scan_only_hops 0 scan_only 0.0 shared_hops 0 shared 0.0 link_hops 0 link 0.0]
    set links {}
    set ended 0
    while {!$ended} {
        set from [lindex $drivers 0 0]

        # Find the next scan load
        set found {}
        foreach driver $drivers {
            lassign $driver pin net
            if {$net eq "NULL" || $net eq ""} continue
            lappend found {*}[scan_loads $net $pin {}]
        }
        if {[llength $found] == 0} {
            fail "chain $chain stops at [pin_name $from], which reaches no scan load"
        }
        if {[llength $found] > 1} {
            fail "chain $chain forks at [pin_name $from] to [join [lmap entry $found {pin_name [lindex $entry 0]}] {, }]"
        }
        lassign [lindex $found 0] load role path

        # Measure the hop
        set length 0.0
        set shared 0
        foreach step $path {
            lassign [step_length $step] only part
            set length [expr {$length + $part}]
            if {!$only} {
                set shared 1
            }
        }
        set link [expr {$role eq "partition" || [lindex $from 0] eq "iterm" && [master_kind [[[lindex $from 1] getInst] getMaster]] eq "partition"}]
        set class [expr {$link ? "link" : ($shared ? "shared" : "scan_only")}]
        dict incr counts hops
        dict incr counts ${class}_hops
        dict set counts $class [expr {[dict get $counts $class] + $length}]
        lappend hops [list $length $chain [pin_name $from] [pin_name $load] $class [llength $path]]
        if {$link} {
            lappend links [list [pin_name $from] [pin_name $load] $length $shared]
        }

        # Step to the driver after the load
        set object [lindex $load 1]
        switch $role {
            port {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends at [$object getName]"
                }
                set ended 1
            }
            scd {
                set inst [$object getInst]
                if {[dict exists $seen_flops [$inst getName]]} {
                    fail "chain $chain reaches [$inst getName] a second time"
                }
                dict set seen_flops [$inst getName] $chain
                dict incr counts flops
                set drivers {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                        lappend drivers [list [list iterm $iterm] [$iterm getNet]]
                    }
                }
                if {![llength $drivers]} {
                    fail "chain $chain stops at [$inst getName], whose outputs are not connected"
                }
            }
            partition {
                set inst [$object getInst]
                regexp {^scan_in\[([0-9]+)\]$} [[$object getMTerm] getName] -> bit
                set output [$inst findITerm "scan_out\[$bit\]"]
                if {$output eq "NULL" || $output eq ""} {
                    fail "partition [$inst getName] has no pin scan_out\[$bit\]"
                }
                if {[dict exists $seen_flops [$inst getName]/$bit]} {
                    fail "chain $chain passes [$inst getName]/scan_in\[$bit\] a second time"
                }
                dict set seen_flops [$inst getName]/$bit $chain
                if {[$output getNet] eq "NULL"} {
                    fail "chain $chain stops at [$inst getName]/scan_out\[$bit\], which is not connected"
                }
                set drivers [list [list [list iterm $output] [$output getNet]]]
            }
        }
    }

    # Report the chain and its links
    set sum [expr {[dict get $counts scan_only] + [dict get $counts shared] + [dict get $counts link]}]
    say [format "chain %d: %d hops, %d flops, scan-only %.1f um routed in %d hops, shared %.1f um Manhattan in %d hops, links %.1f um in %d hops, sum %.1f um" \
        $chain [dict get $counts hops] [dict get $counts flops] [dict get $counts scan_only] [dict get $counts scan_only_hops] \
        [dict get $counts shared] [dict get $counts shared_hops] [dict get $counts link] [dict get $counts link_hops] $sum]
    foreach entry $links {
        lassign $entry from to length shared
        say [format "chain %d link %s to %s %.1f um %s" $chain $from $to $length [expr {$shared ? "partly Manhattan" : "routed"}]]
    }
    foreach key [dict keys $total] {
        dict set total $key [expr {[dict get $total $key] + [dict get $counts $key]}]
    }
}

# Report the totals
set sum [expr {[dict get $total scan_only] + [dict get $total shared] + [dict get $total link]}]
say [format "total: %d chains, %d hops, %d flops, scan-only %.1f um routed in %d hops, shared %.1f um Manhattan in %d hops, links %.1f um in %d hops, sum %.1f um" \
    [llength $chains] [dict get $total hops] [dict get $total flops] [dict get $total scan_only] [dict get $total scan_only_hops] \
    [dict get $total shared] [dict get $total shared_hops] [dict get $total link] [dict get $total link_hops] $sum]

# List the longest hops
set rank 0
foreach hop [lrange [lsort -real -decreasing -index 0 $hops] 0 4] {
    lassign $hop length chain from to class nets
    say [format "longest %d: chain %d %.1f um %s, %s to %s, %d nets" [incr rank] $chain $length [string map {_ -} $class] $from $to $nets]
}

say "PASS, [llength $chains] chains traced"
if {$report_channel ne ""} {
    close $report_channel
}
