# Scan chains in clock-tree order

# Reorder each chain's own registers by the leaf of the built clock tree
# A scan hop between registers on two leaves carries the skew between them,
# and hold repair pads such hops with delay cells, while a hop within one leaf
# needs none. The chains are stitched by location before the tree exists, so
# each stretch of SCAN_REORDER_WINDOW registers is ordered again here: from
# the register before the stretch, the next one is the nearest register on
# the same leaf, or the nearest of all where the leaf has none left. A
# stretch covers a small area, so the hops stay short; grouping whole chains
# by leaf joined registers of one gated leaf across the record FIFO and
# overflowed the global route. The first and the last register of each
# chain stay in place, so the chain table, its ports and its partition joins
# are unchanged.
namespace eval ::scan_reorder {
    variable block [ord::get_db_block]

    # Read the chain table: one dict a chain
    proc read_table {path} {
        set channel [open $path]
        set header [split [gets $channel] ,]
        set rows {}
        while {[gets $channel line] >= 0} {
            if {$line eq ""} continue
            set row {}
            foreach name $header value [split $line ,] {
                dict set row $name $value
            }
            lappend rows $row
        }
        close $channel
        return $rows
    }

    # Tell whether an instance passes one input to its output
    proc is_buffer {inst} {
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        expr {$cell ne "" && [get_property $cell is_buffer]}
    }

    # Find the register whose scan input a net reaches through buffers
    proc scan_load {net} {
        set nets [list $net]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[is_buffer $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                }
            }
        }
        return NULL
    }

    # Leaf clock net of a register
    proc leaf {inst} {
        set net [[$inst findITerm CLK] getNet]
        expr {$net eq "NULL" ? "" : [$net getName]}
    }

    # Count the hops of a chain between two leaves, and their length in um
    proc leaf_changes {order} {
        set changes 0
        for {set index 1} {$index < [llength $order]} {incr index} {
            if {[leaf [lindex $order $index]] ne [leaf [lindex $order [expr {$index - 1}]]]} {
                incr changes
            }
        }
        return $changes
    }

    proc hop_length {order} {
        set length 0.0
        for {set index 1} {$index < [llength $order]} {incr index} {
            lassign [[lindex $order $index] getLocation] x1 y1
            lassign [[lindex $order [expr {$index - 1}]] getLocation] x2 y2
            set length [expr {$length + abs($x1 - $x2) + abs($y1 - $y2)}]
        }
        expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}
    }

    # Remove buffers left driving nothing, up to the net that keeps a load
    proc remove_dead {net} {
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} return
            set inst [$driver getInst]
            if {![is_buffer $inst]} return
            set up "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set up [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $up
        }
    }

    proc reorder_all {} {
        variable block
        set table [read_table $::env(RESULTS_DIR)/3_scan_chains.csv]
        set window $::env(SCAN_REORDER_WINDOW)
        set before 0
        set after 0
        set length_before 0.0
        set length_after 0.0
        set buffers_before [llength [$block getInsts]]
        foreach row $table {
            set index [dict get $row chain]
            set first [$block findInst [string map {\\ {}} [dict get $row first]]]
            set last [$block findInst [string map {\\ {}} [dict get $row last]]]
            if {$first eq "NULL" || $last eq "NULL"} {
                error "scan reorder: chain $index names a register that is not in the layout"
            }

            # Follow the chain from its first register to its last
            set order [list $first]
            set inst $first
            while {$inst ne $last} {
                set inst [scan_load [[$inst findITerm Q] getNet]]
                if {$inst eq "NULL" || [llength $order] > 100000} {
                    error "scan reorder: chain $index breaks after [[lindex $order end] getName]"
                }
                lappend order $inst
            }
            if {[llength $order] != [dict get $row own_length]} {
                error "scan reorder: chain $index has [llength $order] registers, its table [dict get $row own_length]"
            }

            # Order each stretch from the register before it, leaf first
            foreach inst $order {
                set leaf_of($inst) [leaf $inst]
                set place_of($inst) [$inst getLocation]
            }
            set new_order [list $first]
            set current $first
            set inner [lrange $order 1 end-1]
            for {set start 0} {$start < [llength $inner]} {incr start $window} {
                set pool [lrange $inner $start [expr {$start + $window - 1}]]
                while {[llength $pool]} {
                    lassign $place_of($current) x y
                    set best_same ""
                    set best_any ""
                    foreach inst $pool {
                        lassign $place_of($inst) px py
                        set distance [expr {abs($px - $x) + abs($py - $y)}]
                        if {$best_any eq "" || $distance < $any_distance} {
                            set best_any $inst
                            set any_distance $distance
                        }
                        if {$leaf_of($inst) eq $leaf_of($current) && ($best_same eq "" || $distance < $same_distance)} {
                            set best_same $inst
                            set same_distance $distance
                        }
                    }
                    set current [expr {$best_same ne "" ? $best_same : $best_any}]
                    lappend new_order $current
                    set pool [lsearch -all -inline -not -exact $pool $current]
                }
            }
            lappend new_order $last
            incr before [leaf_changes $order]
            incr after [leaf_changes $new_order]
            set length_before [expr {$length_before + [hop_length $order]}]
            set length_after [expr {$length_after + [hop_length $new_order]}]

            # Connect each scan input to the output of the register before it
            for {set position 1} {$position < [llength $new_order]} {incr position} {
                set inst [lindex $new_order $position]
                set previous_net [[[lindex $new_order [expr {$position - 1}]] findITerm Q] getNet]
                set scan_pin [$inst findITerm SCD]
                set old_net [$scan_pin getNet]
                if {$old_net eq $previous_net} continue
                $scan_pin disconnect
                $scan_pin connect $previous_net
                remove_dead $old_net
            }
        }
        puts [format "scan reorder: %d chains in stretches of %d, hops between leaves %d before and %d after, hop length %.0f um before and %.0f um after, %d cells removed" \
            [llength $table] $window $before $after $length_before $length_after [expr {$buffers_before - [llength [$block getInsts]]}]]
    }
}

# A window under two registers leaves the chains as stitched
if {$::env(SCAN_REORDER_WINDOW) >= 2} {
    ::scan_reorder::reorder_all
}
