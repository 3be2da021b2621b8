# Metal-only ECO on a routed level

# Count the run time
set started [clock milliseconds]
proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read the settings
proc env_or {name fallback} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $fallback
}

set base_db $::env(ECO_BASE_DB)
set base_sdc $::env(ECO_BASE_SDC)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set change_file $::env(ECO_CHANGES)
set base_table $::env(ECO_BASE_TABLE)
if {[file normalize $results] eq [file normalize [file dirname $base_db]]} {
    error "eco: the results folder $results holds the base database"
}
file mkdir $results $reports

# Read the change list
# Every line is checked before the layout is read, so that a bad list
# fails at once and changes nothing.
set arity {level 1 revision 2 tie 2 net 1 connect 3 disconnect 2 reroute 1 chain 2}
set changes {}
set line_number 0
set channel [open $change_file]
while {[gets $channel line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} continue
    set command [lindex $words 0]

    # A spare line ends with free text, the spare's function in the change
    if {$command eq "spare"} {
        if {![regexp {^\s*spare\s+(\S+)\s+(\S.*?)\s*$} [lindex [split $line #] 0] -> name function]} {
            error "eco: $change_file:$line_number: a spare line names the cell and its function"
        }
        lappend changes [list $line_number spare $name $function]
        continue
    }
    if {![dict exists $arity $command] || [llength $words] - 1 != [dict get $arity $command]} {
        error "eco: $change_file:$line_number: can't read '[string trim $line]'"
    }
    if {$command in {revision tie} && [lindex $words end] ni {0 1}} {
        error "eco: $change_file:$line_number: a tie value is 0 or 1"
    }
    if {$command eq "revision" && [lindex $words 1] ni {0 1 2 3}} {
        error "eco: $change_file:$line_number: the revision field has bits 0 to 3"
    }
    lappend changes [list $line_number {*}$words]
}
close $channel
if {[llength $changes] == 0} {
    error "eco: $change_file holds no change"
}
puts "eco: [llength $changes] changes in [file tail $change_file]"

# Read both corners and the routed layout
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $base_db
read_sdc $base_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "eco: read [file tail $base_db] of [$block getName] ([elapsed])"

# Check that the list is for this level
foreach change $changes {
    lassign $change line_number command name
    if {$command eq "level" && $name ne [$block getName]} {
        error "eco: line $line_number: the list is for $name, and the layout is [$block getName]"
    }
}

# Keep the level's routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock [env_or MIN_CLK_ROUTING_LAYER $::env(MIN_ROUTING_LAYER)]-$::env(MAX_ROUTING_LAYER)
puts "eco: routing from [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]\
    to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

# Time the base
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
proc report_slack {label} {
    extract_parasitics -for_timing -ext_model_file $::rcx_rules
    set figures {}
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        puts [format "eco: %s timing at %s, setup %.3f ns, hold %.3f ns" $label $corner $setup $hold]
        lappend figures $setup $hold
    }
    return $figures
}
set base_slack [report_slack base]

# Find objects by name
# A name is taken as written, then with its brackets escaped, as the
# database keeps the netlist's escaped names.
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]]
}
proc find_inst {name} {
    foreach candidate [list $name [escaped $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: line $::line_number: no cell $name"
}
proc find_net {name} {
    foreach candidate [list $name [escaped $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: line $::line_number: no net $name"
}
proc find_pin {inst_name pin_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: line $::line_number: [[$inst getMaster] getName] has no pin $pin_name"
    }
    return $iterm
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Note each cell whose pins change
set touched_cells {}
proc note_cell {inst} {
    if {[lsearch -exact $::touched_cells [$inst getName]] < 0} {
        lappend ::touched_cells [$inst getName]
    }
}

# Lift dont_touch for an edit
# Spares and the revision cells are kept from repair by dont_touch, which
# also refuses a change of their pins. The flags are set again once the
# edits are done.
set held {}
proc release {args} {
    foreach object $args {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::held $object
        }
    }
}

# Note each net whose pins change
set changed_nets {}
proc note_net {net} {
    if {$net ne "NULL" && [lsearch -exact $::changed_nets $net] < 0} {
        lappend ::changed_nets $net
    }
}

# Count the pins of a net besides one driver pin
proc loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Move a tie cell's output net to its HI or LO pin
# The net that leaves the asked pin, if any, takes the other one, so that
# both outputs keep their nets.
proc move_tie {inst_name value} {
    set inst [find_inst $inst_name]
    set high [$inst findITerm HI]
    set low [$inst findITerm LO]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "eco: line $::line_number: $inst_name is a [[$inst getMaster] getName], not a tie cell"
    }
    if {$value} {
        set target $high
        set source $low
    } else {
        set target $low
        set source $high
    }
    set target_net [$target getNet]
    set source_net [$source getNet]
    release $inst $target_net $source_net
    if {[loads $target_net] > 0 && [loads $source_net] > 0} {
        error "eco: line $::line_number: both outputs of $inst_name drive loads"
    }
    if {[loads $target_net] > 0} {
        error "eco: line $::line_number: $inst_name already gives $value on [$target_net getName]"
    }
    if {[loads $source_net] == 0} {
        error "eco: line $::line_number: $inst_name drives nothing"
    }
    $source disconnect
    if {$target_net ne "NULL"} {
        $target disconnect
        $source connect $target_net
        note_net $target_net
    }
    $target connect $source_net
    note_net $source_net
    puts "eco: line $::line_number: [$source_net getName] moved to [pin_name $target]"
}

# Open the incremental global route
# The router follows every pin change from here on.
global_route -start_incremental

# Scan chains of the level
# The table names each chain's first and last register and its lengths.
# A chain's number is the index of its scan output port.
set table_channel [open $base_table]
set table_header [gets $table_channel]
set table_rows {}
while {[gets $table_channel row] >= 0} {
    if {[string trim $row] ne ""} {
        lappend table_rows [split $row ,]
    }
}
close $table_channel
if {$table_header ne "chain,clock,block,block_chain,block_length,own_length,length,first,last"} {
    error "eco: $base_table has the header '$table_header'"
}

# Find the scan output port that a register's chain reaches
# The walk follows scan inputs of registers and buffers in between, and
# stops at a port; a chain through a partition is not followed.
proc chain_port {inst} {
    set seen 0
    while {$seen < 100000} {
        incr seen
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "eco: line $::line_number: [$inst getName] drives no net"
        }
        set next [scan_next $net]
        if {[lindex $next 0] eq "port"} {
            return [lindex $next 1]
        }
        set inst [lindex $next 1]
    }
    error "eco: line $::line_number: the chain after [$inst getName] does not end"
}
proc scan_next {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
            return [list port $index]
        }
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list register $inst]
        }
        if {[[$inst getMaster] getName] eq "trg_channel" && [string match scan_in* [[$iterm getMTerm] getName]]} {
            error "eco: line $::line_number: the chain enters [$inst getName], which is not followed"
        }
        if {[$iterm isInputSignal] && [regexp {__(buf|dlygate|dlymetal|clkbuf|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    if {$depth < 8} {
        foreach buffer $buffers {
            set out [[$buffer findITerm X] getNet]
            if {$out ne "NULL" && ![catch {scan_next $out [expr {$depth + 1}]} next]} {
                return $next
            }
        }
    }
    error "eco: line $::line_number: no scan input or port after [$net getName]"
}

# Join a register to the chain right after another one
# The register takes the scan input of the one that followed, which takes
# the new register's output, and the new register's scan enable joins the
# follower's.
proc join_chain {inst after} {
    set after_net [[$after findITerm Q] getNet]
    set follower [scan_next $after_net]
    if {[lindex $follower 0] ne "register" || [[lindex $follower 1] findITerm SCD] eq "NULL"} {
        error "eco: line $::line_number: [$after getName] feeds no register's scan input directly"
    }
    set follower [lindex $follower 1]
    set scan_in [$follower findITerm SCD]
    if {[$scan_in getNet] ne $after_net} {
        error "eco: line $::line_number: buffers stand between [$after getName] and [$follower getName]"
    }
    set new_out [[$inst findITerm Q] getNet]
    if {$new_out eq "NULL"} {
        error "eco: line $::line_number: connect [$inst getName]/Q before joining it to a chain"
    }
    set enable_net [[$follower findITerm SCE] getNet]
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            release $inst [$iterm getNet]
            note_net [$iterm getNet]
            $iterm disconnect
        }
    }
    release $inst $follower $after_net $new_out $enable_net
    $scan_in disconnect
    $scan_in connect $new_out
    [$inst findITerm SCD] connect $after_net
    [$inst findITerm SCE] connect $enable_net
    foreach net [list $after_net $new_out $enable_net] {
        note_net $net
    }
    note_cell $inst
    note_cell $follower
    set index [chain_port $inst]
    set found 0
    set rows {}
    foreach row $::table_rows {
        if {[lindex $row 0] == $index} {
            set found 1
            lset row 5 [expr {[lindex $row 5] + 1}]
            lset row 6 [expr {[lindex $row 6] + 1}]
            if {[string map {\\ {}} [lindex $row 8]] eq [string map {\\ {}} [$after getName]]} {
                lset row 8 [$inst getName]
            }
        }
        lappend rows $row
    }
    if {!$found} {
        error "eco: line $::line_number: the table has no chain $index"
    }
    set ::table_rows $rows
    puts "eco: line $::line_number: [$inst getName] joins chain $index between [$after getName] and [$follower getName]"
}

# Apply the changes in order
set rerouted {}
set spares_used [dict create]
set revision_cell {u_register_file.u_metal_revision.bits[BIT].u_tie}
foreach change $changes {
    set args [lassign $change line_number command]
    switch $command {
        level {}
        revision {
            lassign $args bit value
            move_tie [string map [list BIT $bit] $revision_cell] $value
        }
        tie {
            move_tie {*}$args
        }
        net {
            set name [lindex $args 0]
            if {[$block findNet $name] ne "NULL" || [$block findNet [escaped $name]] ne "NULL"} {
                error "eco: line $line_number: net $name exists"
            }
            odb::dbNet_create $block $name
            puts "eco: line $line_number: new net $name"
        }
        connect {
            lassign $args inst_name pin_name net_name
            set iterm [find_pin $inst_name $pin_name]
            set net [find_net $net_name]
            if {[$iterm getNet] ne "NULL"} {
                error "eco: line $line_number: [pin_name $iterm] is on [[$iterm getNet] getName]; disconnect it first"
            }
            release [$iterm getInst] $net
            $iterm connect $net
            note_net $net
            note_cell [$iterm getInst]
            puts "eco: line $line_number: [pin_name $iterm] to [$net getName]"
        }
        disconnect {
            set iterm [find_pin {*}$args]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco: line $line_number: [pin_name $iterm] is not connected"
            }
            release [$iterm getInst] $net
            note_net $net
            note_cell [$iterm getInst]
            $iterm disconnect
            puts "eco: line $line_number: [pin_name $iterm] off [$net getName]"
        }
        spare {
            lassign $args name function
            set inst [find_inst $name]
            if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
                error "eco: line $line_number: $name is not a spare cell"
            }
            if {[dict exists $spares_used [$inst getName]]} {
                error "eco: line $line_number: $name is listed twice"
            }
            dict set spares_used [$inst getName] [list $cluster [[$inst getMaster] getName] $function]
        }
        chain {
            lassign $args inst_name after_name
            join_chain [find_inst $inst_name] [find_inst $after_name]
        }
        reroute {
            set net [find_net [lindex $args 0]]
            if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
                error "eco: line $line_number: [$net getName] is a [$net getSigType] net"
            }
            lappend rerouted $net
        }
    }
}

# Check that the spares listed are the spares changed
foreach name $touched_cells {
    if {[regexp {^spare_c\d+_} $name] && ![dict exists $spares_used $name]} {
        error "eco: the pins of $name change, and no spare line lists it"
    }
}
foreach name [dict keys $spares_used] {
    if {[lsearch -exact $touched_cells $name] < 0} {
        error "eco: $name is listed as used, and none of its pins change"
    }
}
if {[dict size $spares_used] > 0} {
    puts "eco: [dict size $spares_used] spare cells used"
}

# Remove the nets left without pins
set kept {}
foreach net $changed_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
        lappend kept $net
        continue
    }
    puts "eco: removed [$net getName], which has no pins left"
    set held [lsearch -all -inline -not -exact $held $net]
    odb::dbNet_destroy $net
}
set changed_nets $kept

# Keep the edited objects from repair again
foreach object $held {
    $object setDoNotTouch 1
}
if {[llength $held] > 0} {
    puts "eco: dont_touch set again on [llength $held] cells and nets"
}

# Check the drivers of the changed nets
foreach net $changed_nets {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > $drivers && $drivers != 1} {
        error "eco: [$net getName] has $drivers drivers"
    }
}

# Rip up the changed nets
set ripped 0
foreach net [concat $changed_nets $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
    }
}
puts "eco: [llength $changed_nets] nets with changed pins, [llength $rerouted] to reroute, $ripped wires removed ([elapsed])"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $reports/6_0_eco_congestion.rpt
puts "eco: global route done ([elapsed])"

# Route in detail with the flow's route settings
set route_args [list -output_drc $reports/6_0_eco_drc.rpt -verbose 1 \
    -droute_end_iter [env_or DETAILED_ROUTE_END_ITERATION 64]]
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed route done with $violations violations ([elapsed])"

# Connect the supplies of every cell
global_connect

# Check the routes
set failures {}
if {$violations > 0} {
    lappend failures "$violations routing violations"
}
if {![design_is_routed]} {
    lappend failures "unrouted nets"
}
set antenna_nets [check_antennas -report_file $reports/6_0_eco_antennas.log]
if {$antenna_nets > 0} {
    lappend failures "$antenna_nets antenna violations"
}

# Report the changed nets
foreach net [concat $changed_nets $rerouted] {
    set pins [lmap iterm [$net getITerms] {pin_name $iterm}]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    if {[llength $pins] > 1 && $wire eq "NULL"} {
        lappend failures "[$net getName] has no wire"
    }
    puts [format "eco: net %s, %.1f um, pins %s" [$net getName] $length [join $pins " "]]
}

# Time the result
set eco_slack [report_slack eco]
foreach corner {slow fast} {base_setup base_hold} $base_slack {eco_setup eco_hold} $eco_slack {
    puts [format "eco: change at %s, setup %+.3f ns, hold %+.3f ns" $corner \
        [expr {$eco_setup - $base_setup}] [expr {$eco_hold - $base_hold}]]
}

# Write the database, or keep it for a look
if {[llength $failures] > 0} {
    write_db $results/6_1_fill-failed.odb
    error "eco: [join $failures {, }]; wrote 6_1_fill-failed.odb ([elapsed])"
}
write_db $results/6_1_fill.odb

# Write the chain table and the spares used
set channel [open $results/6_1_scan_chains.csv w]
puts $channel $table_header
foreach row $table_rows {
    puts $channel [join $row ,]
}
close $channel
set channel [open $results/6_1_spares_used.csv w]
puts $channel "cluster,name,master,function"
dict for {name entry} $spares_used {
    lassign $entry cluster master function
    if {[string first , $function] >= 0 || [string first \" $function] >= 0} {
        set function "\"[string map {\" \"\"} $function]\""
    }
    puts $channel "$cluster,$name,$master,$function"
}
close $channel
file copy -force $base_sdc $results/6_1_fill.sdc
file copy -force $base_sdc $results/6_final.sdc
puts "eco: wrote 6_1_fill.odb in $results"
puts "eco: done in [elapsed]"
