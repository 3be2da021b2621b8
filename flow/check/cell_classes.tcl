# Cell classes of the top

set run $::env(CELL_CLASSES_RUN)
set out $::env(CELL_CLASSES_OUT)
set partition_master $::env(CELL_CLASSES_PARTITION)

proc fail {message} {
    puts "cell_classes: $::run: FAIL: $message"
    exit 1
}

# Read every master's Liberty, then the final database
foreach lib $::env(CELL_CLASSES_LIBERTY) {
    read_liberty $lib
}
read_db $::env(CELL_CLASSES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set insts [$block getInsts]
puts "cell_classes: $run: database [$block getName], [llength $insts] instances"

# Time the built tree in func
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(CELL_CLASSES_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics
read_spef $::env(CELL_CLASSES_SPEF)
sta::with_output_to_variable parasitics { report_parasitic_annotation }
puts -nonewline $parasitics
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> bare_drivers]} {
    fail "report_parasitic_annotation gave no count"
}

# Annotate the run's activity and count its sources
read_saif -scope $::env(CELL_CLASSES_SAIF_SCOPE) $::env(CELL_CLASSES_SAIF)
sta::with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set sources {}
set diode_pins 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
        dict set sources $source $count
        puts $line
    } elseif {[string match */DIODE [string trim $line]]} {
        incr diode_pins
    }
}
if {![dict exists $sources saif] || ![dict exists $sources unannotated]} {
    fail "report_activity_annotation gave no saif or unannotated count"
}
set annotated_pins [dict get $sources saif]
set counted_pins 0
foreach count [dict values $sources] {
    incr counted_pins $count
}
puts "cell_classes: $run: activity from the SAIF on $annotated_pins of $counted_pins pins, $diode_pins antenna diode pins without"

# Report power by group, and keep the report
report_power -digits 6 > $out/${run}_power.rpt
set file [open $out/${run}_power.rpt]
set power_report [read $file]
close $file
puts -nonewline $power_report
foreach group {Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_report -> internal switching leakage total]} {
        fail "no $group line in the power report"
    }
    set reported($group) [list $internal $switching $leakage $total]
}

# Read an array element that may be missing
proc value_of {name {fallback {}}} {
    upvar 1 $name value
    if {[info exists value]} {
        return $value
    }
    return $fallback
}

# Sort the masters by kind
# Liberty gives the function, and the master's name the physical-only kinds.
proc master_kind {master} {
    set name [$master getName]
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
        if {$name eq $::partition_master} {
            return partition
        } elseif {[string match sky130_sram_* $name]} {
            return sram
        }
        return macro
    }
    foreach {pattern kind} {*__diode_* diode *__conb_* tie *__fill_* fill *__decap_* fill *__tapvpwrvgnd_* tap} {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    if {$cell eq ""} {
        fail "master $name has no Liberty"
    }
    if {[get_property $cell is_clock_gate]} {
        return gate
    } elseif {[get_property $cell is_sequential]} {
        return flop
    } elseif {[regexp {__(dlygate|clkdlybuf|dlymetal|dlybuf)} $name]} {
        return delay
    } elseif {[get_property $cell is_buffer]} {
        return buffer
    } elseif {[get_property $cell is_inverter]} {
        return inverter
    }
    return logic
}
foreach inst $insts {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists master_kind($name)]} {
        set master_kind($name) [master_kind $master]
        set master_area($name) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Read the instance names of the synthesized netlist
set file [open $::env(CELL_CLASSES_SYNTH_NETLIST)]
set synthesized_count 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell name]} {
        set synthesized([string trimleft $name \\]) 1
        incr synthesized_count
    }
}
close $file
if {$synthesized_count == 0} {
    fail "no instances in $::env(CELL_CLASSES_SYNTH_NETLIST)"
}
puts "cell_classes: $run: synthesized netlist has $synthesized_count instances"

# Sort each instance by its master and its origin
# Names are compared without escapes, which the database keeps and Verilog drops.
# Spare cells go by their name alone, whatever their master, and those that
# an ECO uses are kept apart from the unused ones.
set synthesized_kept 0
if {[info exists ::env(CELL_CLASSES_SPARES_USED)]} {
    foreach name $::env(CELL_CLASSES_SPARES_USED) {
        set spare_used($name) 0
    }
}
foreach inst $insts {
    set id [$inst getId]
    set object($id) $inst
    set name [string map {\\ {}} [$inst getName]]
    set plain_name($id) $name
    set kind $master_kind([[$inst getMaster] getName])
    set master_of($id) $kind
    set kept [info exists synthesized($name)]
    incr synthesized_kept $kept
    if {[info exists spare_used($name)]} {
        set base($id) spare_used
        set spare_used($name) 1
    } elseif {[regexp {^spare_c[0-9]+_} $name]} {
        set base($id) spare
    } elseif {$kind in {partition sram macro diode tie fill tap}} {
        set base($id) $kind
    } elseif {$kept} {
        set base($id) [expr {$kind in {gate flop} ? $kind : "logic"}]
    } elseif {[string match remap* $name]} {
        set base($id) remap
    } elseif {$kind in {flop gate}} {
        set base($id) copy
    } elseif {$kind in {buffer inverter delay}} {
        set base($id) added_buffer
    } else {
        set base($id) added_logic
    }
}

# Trace each clock from its port through buffers, inverters and gates
# An empty branch name stands for a clock's ungated trunk, and a gated branch
# takes the name of its gate.
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "clock $clock_name has no port net"
        }
        set queue [list [list [$bterm getNet] 0 ""]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net depth branch
            set net_id [$net getId]
            if {[info exists clock_net($net_id)]} {
                continue
            }
            set clock_net($net_id) [list $clock_name $branch]
            set register_loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set id [$inst getId]
                set pin [[$iterm getMTerm] getName]
                set kind $master_of($id)
                if {$kind in {buffer inverter delay}} {
                    set tree($id) [list $clock_name $branch [expr {$depth + 1}] $kind]
                    foreach next [output_nets $inst] {
                        lappend queue [list $next [expr {$depth + 1}] $branch]
                    }
                } elseif {$kind eq "gate" && $pin eq "CLK"} {
                    set gate_of($id) [list $clock_name $branch $depth]
                    dict lappend sinks($clock_name,$branch) gate $id
                    foreach next [output_nets $inst] {
                        lappend queue [list $next $depth $plain_name($id)]
                    }
                } elseif {$kind in {flop gate} && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    dict lappend sinks($clock_name,$branch) register $id
                    lappend register_depths($clock_name,$branch) $depth
                    incr register_loads
                } elseif {$kind in {sram partition macro}} {
                    dict lappend sinks($clock_name,$branch) macro $id
                } elseif {$kind ne "diode"} {
                    dict lappend sinks($clock_name,$branch) other $id
                }
            }
            if {$register_loads} {
                lappend leaf_fanout($clock_name,$branch) $register_loads
            }
        }
    }
}

# Count every net of type CLOCK that the trace missed
set missed_clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![info exists clock_net([$net getId])]} {
        incr missed_clock_nets
        set clock_net([$net getId]) [list other ""]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set id [[$iterm getInst] getId]
                if {$master_of($id) in {buffer inverter delay} && ![info exists tree($id)]} {
                    set tree($id) [list other "" 0 $master_of($id)]
                }
            }
        }
    }
}
puts "cell_classes: $run: [array size clock_net] clock nets, $missed_clock_nets of type CLOCK outside the traced trees"

# Split the buffers that the layout added into clock, hold and repair
foreach id [array names base] {
    if {$base($id) ne "added_buffer"} {
        continue
    }
    if {[info exists tree($id)]} {
        set base($id) tree
    } elseif {[string match hold* $plain_name($id)] || $master_of($id) eq "delay"} {
        set base($id) hold
    } else {
        set base($id) repair
    }
}

# Name a register's group and unit without indices
proc register_group {name} {
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}
proc port_base {name} {
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}
proc sram_group {pin} {
    switch -glob -- $pin {
        addr* { return address }
        wmask* { return mask }
        din* { return write_data }
        csb* - web* { return select }
        dout* { return read_data }
        clk* { return clock }
    }
    return $pin
}
proc unit_of {feature} {
    regsub {^logic:} $feature {} feature
    set value [string range $feature [expr {[string first : $feature] + 1}] end]
    switch -glob -- $feature {
        reg:* { return [lindex [split $value .] 0] }
        port:* { return "port $value" }
        sram:* { return banks }
        part:* { return "partition pin $value" }
        tie:* { return "tie cells" }
    }
    return ""
}

# Describe a pin that a net drives or loads
proc pin_feature {iterm} {
    set inst [$iterm getInst]
    set id [$inst getId]
    set pin [[$iterm getMTerm] getName]
    switch -- $::base($id) {
        sram { return "sram:[sram_group $pin]" }
        partition { return "part:[port_base $pin]" }
        flop - gate - copy { return "reg:[register_group $::plain_name($id)]" }
        tie { return "tie:" }
        tree { return "clock:" }
    }
    return ""
}

# Find the registers, macros or ports nearest to a logic cell
# The walk crosses logic and added buffers, forward to loads or back to
# drivers, and keeps the commonest of the first ends that it meets.
proc nearest_end {start direction} {
    if {[info exists ::nearest($start,$direction)]} {
        return $::nearest($start,$direction)
    }
    set seen [dict create $start 1]
    set front [list $start]
    set result ""
    for {set level 0} {$level < 40 && [llength $front] && $result eq ""} {incr level} {
        set ends {}
        set next_front {}
        foreach id $front {
            foreach iterm [$::object($id) getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
                    ($direction eq "forward" && ![$iterm isOutputSignal]) ||
                    ($direction eq "back" && ![$iterm isInputSignal])} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {($direction eq "forward" && ![$other isInputSignal]) ||
                        ($direction eq "back" && ![$other isOutputSignal])} {
                        continue
                    }
                    set other_id [[$other getInst] getId]
                    if {[dict exists $seen $other_id]} {
                        continue
                    }
                    dict set seen $other_id 1
                    if {$::base($other_id) in {logic remap added_logic repair hold}} {
                        lappend next_front $other_id
                    } else {
                        set feature [pin_feature $other]
                        if {$feature ne "" && $feature ne "clock:"} {
                            dict incr ends $feature
                        }
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {($direction eq "forward" && [$bterm getIoType] eq "OUTPUT") ||
                        ($direction eq "back" && [$bterm getIoType] eq "INPUT")} {
                        dict incr ends "port:[port_base [$bterm getName]]"
                    }
                }
            }
        }
        if {[dict size $ends]} {
            set result [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $ends]] 0]
        }
        set front [lrange $next_front 0 399]
        if {[dict size $seen] > 4000} {
            break
        }
    }
    set ::nearest($start,$direction) $result
    return $result
}

# Find a net's root driver behind added buffers
proc net_root {net} {
    set net_id [$net getId]
    if {[info exists ::root_memo($net_id)]} {
        return $::root_memo($net_id)
    }
    set result "none:"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result "port:[port_base [$bterm getName]]"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set id [$inst getId]
        if {$::base($id) in {repair hold}} {
            set result "none:"
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set result [net_root [$input getNet]]
                }
            }
        } elseif {$::base($id) in {logic remap added_logic}} {
            set end [nearest_end $id back]
            set result [expr {$end eq "" ? "none:" : "logic:$end"}]
        } else {
            set result [pin_feature $iterm]
            if {$result eq ""} {
                set result "none:"
            }
        }
    }
    set ::root_memo($net_id) $result
    return $result
}

# Collect a net's final loads beyond added buffers
proc net_loads {net} {
    set net_id [$net getId]
    if {[info exists ::loads_memo($net_id)]} {
        return $::loads_memo($net_id)
    }
    set ::loads_memo($net_id) {}
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set id [$inst getId]
        switch -- $::base($id) {
            diode - fill - tap {
                continue
            }
            repair - hold {
                foreach next [output_nets $inst] {
                    dict for {feature count} [net_loads $next] {
                        dict incr result $feature $count
                    }
                }
            }
            logic - remap - added_logic {
                set end [nearest_end $id forward]
                dict incr result [expr {$end eq "" ? "logic:none" : "logic:$end"}]
            }
            default {
                set feature [pin_feature $iterm]
                if {$feature ne ""} {
                    dict incr result $feature
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict incr result "port:[port_base [$bterm getName]]"
        }
    }
    set ::loads_memo($net_id) $result
    return $result
}

# Tell whether a feature lies in the read return
proc in_read_return {feature} {
    regsub {^logic:} $feature {} feature
    expr {[string match reg:u_read_port.* $feature] || $feature in {reg:banks.u_bank.read_data reg:banks.u_bank.read_valid sram:read_data} ||
          [string match port:rd_* $feature]}
}

# Apply the repair rules in order to one net's root and loads
proc repair_class {root loads} {
    set features [dict keys $loads]
    set plain_features [lmap feature $features {regsub {^logic:} $feature {}}]
    set plain_root [regsub {^logic:} $root {}]
    if {$root eq "port:scan_en"} {
        return {"scan enable (port scan_en)" "R1 root is a test control port"}
    } elseif {$root eq "port:test_mode"} {
        return {"test mode (port test_mode)" "R1 root is a test control port"}
    }
    foreach {group label} {address "address (addr0, addr1)" mask "mask (wmask0)" write_data "write data (din0)" select "select (csb0, csb1, web0)"} {
        if {"sram:$group" in $features} {
            return [list "SRAM $label" "R2 loads on SRAM pins"]
        }
    }
    if {$root in {part:rec_data part:rec_valid}} {
        return {"record words, partitions to crossbar" "R3 root is a partition rec_* pin"}
    }
    if {[unit_of $root] eq "u_write_crossbar" && [llength [lsearch -all -glob $plain_features reg:banks.*]]} {
        return {"crossbar to banks" "R4 crossbar root, bank register loads"}
    }
    foreach feature [concat [list $plain_root] $plain_features] {
        if {[in_read_return $feature]} {
            return {"read data to the east port" "R5 root or loads in the read return"}
        }
    }
    foreach {pattern label} {part:sel_* "selection (sel_*)" part:cfg_* "configuration (cfg_*)" part:run "run" part:rst_sample_n "reset (rst_sample_n)"} {
        if {[llength [lsearch -all -glob $features $pattern]]} {
            return [list "spine to partitions, $label" "R6 loads on partition inputs"]
        }
    }
    if {[string match port:smp* $root]} {
        return {"samples into partitions (smp*)" "R7 root is a sample port"}
    }
    foreach feature [concat [list $plain_root] $plain_features] {
        if {[string match port:reg_* $feature] || $feature in {reg:u_register_file.reg_ack reg:u_register_file.reg_rdata}} {
            return {"register port (reg_*)" "R8 register port or its registers"}
        }
    }
    foreach feature [concat [list $plain_root] $plain_features] {
        if {[string match port:trig_* $feature]} {
            return {"trigger and timestamp outputs (trig_*)" "R9 trigger ports"}
        }
    }
    if {[string match port:scan_in* $root] || "port:scan_out" in $features} {
        return {"scan chain ports (scan_in, scan_out)" "R10 scan ports"}
    }
    set unit [unit_of $root]
    if {[regexp {^(port|partition|tie) } $unit]} {
        return [list "other, root at $unit" "R11 RTL unit of the root"]
    } elseif {$unit ne ""} {
        return [list "other, root in $unit" "R11 RTL unit of the root"]
    }
    return {unclassified "no repair rule"}
}

# Collect the timing ends behind a net, across added buffers and logic
proc pin_kind {pin} {
    switch -- $pin {
        D - DE { return data }
        SCD { return scan }
        SCE { return scan_enable }
        RESET_B - SET_B { return reset }
        GATE { return data }
    }
    return $pin
}
proc net_ends {net} {
    set net_id [$net getId]
    if {[info exists ::ends_memo($net_id)]} {
        return $::ends_memo($net_id)
    }
    set ::ends_memo($net_id) {}
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set id [$inst getId]
        set pin [[$iterm getMTerm] getName]
        switch -- $::base($id) {
            diode - fill - tap {
                continue
            }
            repair - hold - logic - remap - added_logic {
                foreach next [output_nets $inst] {
                    dict for {feature count} [net_ends $next] {
                        dict incr result $feature $count
                    }
                }
            }
            flop - copy - gate {
                dict incr result "reg:[register_group $::plain_name($id)]:[pin_kind $pin]"
            }
            default {
                set feature [pin_feature $iterm]
                if {$feature ne ""} {
                    dict incr result $feature
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict incr result "port:[port_base [$bterm getName]]"
        }
    }
    set ::ends_memo($net_id) $result
    return $result
}

# Apply the hold rules in order to one cell's timing ends
proc hold_class {ends} {
    set functional {}
    set scan {}
    dict for {feature count} $ends {
        if {[regexp {^reg:(.*):(\w+)$} $feature -> group kind]} {
            if {$kind in {scan scan_enable}} {
                dict incr scan $group $count
            } else {
                dict incr functional $group $count
            }
        }
    }
    if {[llength [lsearch -all -glob [dict keys $functional] u_write_crossbar.capture*]]} {
        return {"crossbar capture registers (u_write_crossbar.capture*)" "H1 ends at crossbar capture registers"}
    }
    foreach group [dict keys $functional] {
        if {$group in {banks.u_bank.write_data_held banks.u_bank.write_row_held banks.u_bank.write_valid}} {
            return {"bank input registers" "H2 ends at bank input registers"}
        }
    }
    foreach {pattern label} {part:smp_* "samples (smp_*)" part:sel_* "selection (sel_*)" part:cfg_* "configuration (cfg_*)"
                             part:run run part:rst_sample_n "reset (rst_sample_n)" part:scan_* "scan (scan_*)" part:test_mode "test mode"} {
        if {[llength [lsearch -all -glob [dict keys $ends] $pattern]]} {
            return [list "partition inputs, $label" "H3 ends at partition inputs"]
        }
    }
    foreach {pattern label} {port:trig_* "trigger (trig_*)" port:rd_* "read port (rd_*)" port:reg_* "register port (reg_*)" port:scan_out "scan (scan_out)" port:* "other"} {
        if {[llength [lsearch -all -glob [dict keys $ends] $pattern]]} {
            return [list "top output ports, $label" "H4 ends at top output ports"]
        }
    }
    foreach feature [dict keys $ends] {
        if {[string match sram:* $feature]} {
            return [list "SRAM inputs, [string range $feature 5 end]" "H5 ends at SRAM pins"]
        }
    }
    foreach {groups label} [list $functional "" $scan ", scan path"] {
        set units {}
        dict for {group count} $groups {
            dict incr units [lindex [split $group .] 0] $count
        }
        if {[dict size $units]} {
            set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $units]] 0]
            return [list "registers of $unit$label" "H6 RTL unit of the registers"]
        }
    }
    return {unclassified "no hold rule"}
}

# Classify every instance
# A class is keyed by its group, class and rule. Repair and hold cells take
# theirs from the walks above.
set rules_start [clock milliseconds]
set added_names {}
foreach id [array names base] {
    set name $plain_name($id)
    switch -- $base($id) {
        partition { set key [list macro "partitions ($::partition_master)" "master is a partition"] }
        sram { set key [list macro "SRAM banks" "master is an SRAM"] }
        macro { set key [list macro "other macros" "master is a block"] }
        flop { set key [list synthesized "flip-flops, scan flops included" "synthesized, sequential"] }
        gate {
            set clock [expr {[info exists gate_of($id)] ? [lindex $gate_of($id) 0] : "no clock"}]
            set key [list synthesized "clock gates (sdlclkp), $clock" "synthesized clock gate"]
        }
        logic { set key [list synthesized "combinational" "synthesized, combinational"] }
        remap { set key [list "layout logic" "logic rebuilt by timing repair (remap*)" "name remap*"] }
        copy { set key [list "layout logic" "register copies" "added by the layout, sequential"] }
        added_logic {
            set key [list unclassified "unclassified" "added logic, no rule"]
            lappend added_names $name
        }
        tree {
            lassign $tree($id) clock
            set kind [expr {$master_of($id) eq "inverter" ? "inverters" : "buffers"}]
            set key [list "clock tree" "$clock $kind" "drives a clock net"]
        }
        hold {
            set output [lindex [output_nets $object($id)] 0]
            set ends [expr {$output eq "" ? {} : [net_ends $output]}]
            set key [list hold {*}[hold_class $ends]]
            set basis($id) "ends [lrange [lsort -stride 2 -index 1 -integer -decreasing $ends] 0 5]"
            if {![string match hold* $name]} {
                incr hold_renamed
            }
        }
        repair {
            set output [lindex [output_nets $object($id)] 0]
            set root "none:"
            foreach input [$object($id) getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set root [net_root [$input getNet]]
                }
            }
            set loads [expr {$output eq "" ? {} : [net_loads $output]}]
            set key [list repair {*}[repair_class $root $loads]]
            set basis($id) "root $root loads [lrange [lsort -stride 2 -index 1 -integer -decreasing $loads] 0 5]"
        }
        spare { set key [list spare "spare cells (spare_*)" "name spare_cNN_*"] }
        spare_used { set key [list spare "spare cells in use (spare_*)" "listed as used by an ECO"] }
        diode { set key [list physical "antenna diodes (diode_*)" "master diode_*"] }
        tie { set key [list physical "tie cells (conb_1)" "master conb_*"] }
        fill { set key [list physical "fill and decap (fill*, decap*)" "master fill_*, decap_*"] }
        tap { set key [list physical "tap cells (tapvpwrvgnd*)" "master tapvpwrvgnd_*"] }
        default { set key [list unclassified unclassified "no class"] }
    }
    if {[lindex $key 1] eq "unclassified"} {
        set key [list unclassified unclassified [lindex $key 2]]
    }
    set class_of($id) $key
}
puts "cell_classes: $run: classified in [expr {[clock milliseconds] - $rules_start}] ms"
set spare_count [llength [lsearch -all -exact [lmap id [array names base] {set base($id)}] spare]]
puts "cell_classes: $run: $spare_count spare cells (spare_cNN_*) in a class of their own"
set missing_spares {}
foreach name [lsort [array names spare_used]] {
    if {!$spare_used($name)} {
        lappend missing_spares $name
    }
}
if {[llength $missing_spares]} {
    fail "the spares in use [lrange $missing_spares 0 4] are not in the database"
}
if {[array size spare_used]} {
    puts "cell_classes: $run: [array size spare_used] spare cells in use in a class of their own"
}
if {[info exists hold_renamed]} {
    puts "cell_classes: $run: $hold_renamed delay cells under a repair name count as hold cells"
}
if {[llength $added_names]} {
    puts "cell_classes: $run: added logic without a class: [lrange $added_names 0 9]"
}

# Count the name stems of the cells that the layout added
set file [open $out/${run}_prefixes.tsv w]
puts $file [join {group stem count} \t]
foreach id [array names class_of] {
    if {$base($id) in {remap copy added_logic tree hold repair}} {
        set stem [string trimright [regsub {[0-9].*$} $plain_name($id) {}] _]
        dict incr stems([lindex $class_of($id) 0]) $stem
    }
}
foreach group [lsort [array names stems]] {
    foreach {stem count} [lsort -stride 2 -index 1 -integer -decreasing $stems($group)] {
        puts $file [join [list $group $stem $count] \t]
    }
}
close $file

# Sum each instance's power into its class
proc add {a b} {
    lmap x $a y $b {expr {$x + $y}}
}
set scene [sta::cmd_scene]
set zero {0.0 0.0 0.0 0.0}
set design_power $zero
foreach id [array names class_of] {
    set power [sta::instance_power [sta::db_to_sta_inst $object($id)] $scene]
    if {[llength $power] != 4} {
        fail "no power for $plain_name($id)"
    }
    set power_of($id) $power
    set key $class_of($id)
    if {![info exists class_count($key)]} {
        set class_count($key) 0
        set class_area($key) 0.0
        set class_power($key) $zero
    }
    incr class_count($key)
    set class_area($key) [expr {$class_area($key) + $master_area([[$object($id) getMaster] getName])}]
    set class_power($key) [add $class_power($key) $power]
    set design_power [add $design_power $power]
}

# Write the class table
set group_order {macro synthesized "layout logic" repair hold "clock tree" spare physical unclassified}
set rows {}
foreach key [array names class_count] {
    lappend rows [list [lsearch $group_order [lindex $key 0]] [lindex $key 2] [lindex $key 1] $key]
}
set file [open $out/${run}_classes.tsv w]
puts $file "group\tclass\trule\tcount\tarea_um2\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set instance_total 0
set cell_power $zero
set macro_power $zero
foreach row [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 $rows]]] {
    set key [lindex $row 3]
    lassign $key group class rule
    puts $file [join [list $group $class $rule $class_count($key) [format %.4f $class_area($key)] {*}[lmap x $class_power($key) {format %.9e $x}]] \t]
    incr instance_total $class_count($key)
    if {$group eq "macro"} {
        set macro_power [add $macro_power $class_power($key)]
    } else {
        set cell_power [add $cell_power $class_power($key)]
    }
}
if {![info exists class_count([list unclassified unclassified "no class"])]} {
    puts $file [join [list unclassified unclassified "no class" 0 0.0000 0 0 0 0] \t]
}
close $file

# Check the sums against the database and the power report
set reported_cells [expr {[lindex $reported(Total) 3] - [lindex $reported(Macro) 3]}]
set summary [open $out/${run}_summary.tsv w]
foreach {name value} [list \
    database_instances [llength $insts] classified_instances $instance_total \
    synthesized_instances $synthesized_count synthesized_kept $synthesized_kept clock_nets [array size clock_net] \
    saif_pins $annotated_pins counted_pins $counted_pins \
    unannotated_pins [dict get $sources unannotated] unannotated_diode_pins $diode_pins drivers_without_parasitics $bare_drivers \
    report_total_w [lindex $reported(Total) 3] report_macro_w [lindex $reported(Macro) 3] \
    report_cells_w $reported_cells class_cells_w [lindex $cell_power 3] class_macros_w [lindex $macro_power 3] \
    instance_sum_w [lindex $design_power 3] missed_clock_nets $missed_clock_nets] {
    puts $summary "$name\t$value"
}
close $summary
puts "cell_classes: $run: $instance_total instances in classes, [llength $insts] in the database"
puts [format "cell_classes: %s: standard cells %.6f mW by class, %.6f mW by the report less macros" $run \
    [expr {[lindex $cell_power 3] * 1e3}] [expr {$reported_cells * 1e3}]]
if {$instance_total != [llength $insts]} {
    fail "the classes hold $instance_total instances, the database [llength $insts]"
}
if {abs([lindex $cell_power 3] - $reported_cells) > 0.001 * abs($reported_cells)} {
    fail "standard-cell power differs from the report by more than 0.1%"
}

# Write every instance's class, leaving out fill and taps
set file [open $out/${run}_instances.tsv w]
foreach id [lsort -integer [array names class_of]] {
    if {$base($id) in {fill tap}} {
        continue
    }
    puts $file [join [list $plain_name($id) [[$object($id) getMaster] getName] {*}[lrange $class_of($id) 0 1] [value_of basis($id)]] \t]
}
close $file

# Measure the routed wire of each clock net by layer
proc wire_by_layer {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    return $lengths
}
foreach net_id [array names clock_net] {
    lassign $clock_net($net_id) clock branch
    set net [odb::dbNet_getNet $block $net_id]
    dict for {layer length} [wire_by_layer $net] {
        dict incr wire_length($clock,$branch) $layer $length
    }
}

# Sum the tree cells of each branch
foreach id [array names tree] {
    lassign $tree($id) clock branch depth kind
    set kind [expr {$kind eq "inverter" ? "inverter" : "buffer"}]
    dict incr tree_count($clock,$branch) $kind
    lappend tree_cells($clock,$branch) $id
}
foreach id [array names gate_of] {
    lassign $gate_of($id) clock parent
    set branch_parent($plain_name($id)) [list $clock $parent]
    set gate_id($plain_name($id)) $id
}

# Write the tree by clock and by branch
# A clock's own row sums all its branches, and a branch row counts its gate.
proc power_sum {ids} {
    set sum {0.0 0.0 0.0 0.0}
    foreach id $ids {
        set sum [add $sum $::power_of($id)]
    }
    return $sum
}
proc sink_list {clock branch kind} {
    if {[info exists ::sinks($clock,$branch)] && [dict exists $::sinks($clock,$branch) $kind]} {
        return [dict get $::sinks($clock,$branch) $kind]
    }
    return {}
}
proc tree_row {clock label branches} {
    set cells {}
    set counts {buffer 0 inverter 0}
    set sink_counts {register 0 gate 0 macro 0 other 0}
    set fanout {}
    set depths {0}
    set lengths {}
    foreach branch $branches {
        lappend cells {*}[value_of ::tree_cells($clock,$branch)]
        if {$branch ne ""} {
            lappend cells $::gate_id($branch)
        }
        dict for {kind count} [value_of ::tree_count($clock,$branch)] {
            dict incr counts $kind $count
        }
        foreach kind [dict keys $sink_counts] {
            dict incr sink_counts $kind [llength [sink_list $clock $branch $kind]]
        }
        lappend fanout {*}[value_of ::leaf_fanout($clock,$branch)]
        lappend depths {*}[value_of ::register_depths($clock,$branch)]
        dict for {layer length} [value_of ::wire_length($clock,$branch)] {
            dict incr lengths $layer $length
        }
    }
    if {[llength $fanout]} {
        set leaf [list [tcl::mathfunc::min {*}$fanout] [format %.2f [expr {double([tcl::mathop::+ {*}$fanout]) / [llength $fanout]}]] [tcl::mathfunc::max {*}$fanout]]
    } else {
        set leaf {0 0 0}
    }
    set parent [expr {[info exists ::branch_parent($label)] ? [lindex $::branch_parent($label) 1] : ""}]
    list $clock $label $parent {*}[dict values $sink_counts] [dict get $counts buffer] [dict get $counts inverter] \
        {*}$leaf [tcl::mathfunc::max {*}$depths] \
        {*}[lmap layer $::layers {format %.3f [expr {([dict exists $lengths $layer] ? double([dict get $lengths $layer]) : 0.0) / $::dbu}]}] \
        {*}[lmap x [power_sum $cells] {format %.9e $x}]
}
set layers {li1 met1 met2 met3 met4 met5}
set clock_branches {}
foreach name [concat [array names sinks] [array names tree_count] [array names wire_length]] {
    set clock [lindex [split $name ,] 0]
    dict lappend clock_branches $clock [join [lrange [split $name ,] 1 end] ,]
}
set file [open $out/${run}_clock.tsv w]
puts $file [join [list clock branch parent registers gates macros other_sinks buffers inverters leaf_min leaf_mean leaf_max levels \
    {*}[lmap layer $layers {string cat $layer _um}] internal_w switching_w leakage_w total_w] \t]
foreach clock [lsort [dict keys $clock_branches]] {
    set branches [lsort -unique [dict get $clock_branches $clock]]
    puts $file [join [tree_row $clock (all) $branches] \t]
    foreach branch $branches {
        puts $file [join [tree_row $clock [expr {$branch eq "" ? "(trunk)" : $branch}] [list $branch]] \t]
    }
}
close $file

# Write the tree's buffers, inverters and gates of each clock apart
set file [open $out/${run}_clock_kinds.tsv w]
puts $file [join {clock kind count area_um2 internal_w switching_w leakage_w total_w} \t]
set kind_cells {}
foreach id [array names tree] {
    set kind [expr {$master_of($id) eq "inverter" ? "inverters" : "buffers"}]
    if {$base($id) eq "logic"} {
        set kind "synthesized $kind"
    }
    dict lappend kind_cells [lindex $tree($id) 0] $kind $id
}
foreach id [array names gate_of] {
    dict lappend kind_cells [lindex $gate_of($id) 0] gates $id
}
foreach clock [lsort [dict keys $kind_cells]] {
    set by_kind {}
    foreach {kind id} [dict get $kind_cells $clock] {
        dict lappend by_kind $kind $id
    }
    foreach kind [lsort [dict keys $by_kind]] {
        set ids [dict get $by_kind $kind]
        set area 0.0
        foreach id $ids {
            set area [expr {$area + $master_area([[$object($id) getMaster] getName])}]
        }
        puts $file [join [list $clock $kind [llength $ids] [format %.4f $area] {*}[lmap x [power_sum $ids] {format %.9e $x}]] \t]
    }
}
close $file

# Write each clock gate with its enable net and what it gates
proc branch_below {branch} {
    set result [list $branch]
    foreach name [array names ::branch_parent] {
        if {[lindex $::branch_parent($name) 1] eq $branch} {
            lappend result {*}[branch_below $name]
        }
    }
    return $result
}
set file [open $out/${run}_gates.tsv w]
puts $file [join {gate clock enable_net registers direct_registers macros tree_cells tree_total_w register_total_w} \t]
foreach branch [lsort [array names branch_parent]] {
    set id $gate_id($branch)
    set clock [lindex $branch_parent($branch) 0]
    set pin [$object($id) findITerm GATE]
    set enable [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    set enable_name [expr {$enable eq "NULL" ? "" : [string map {\\ {}} [$enable getName]]}]
    set cells {}
    set registers {}
    set macros 0
    foreach below [branch_below $branch] {
        lappend cells {*}[value_of tree_cells($clock,$below)] $gate_id($below)
        lappend registers {*}[sink_list $clock $below register]
        incr macros [llength [sink_list $clock $below macro]]
    }
    puts $file [join [list $branch $clock $enable_name [llength $registers] [llength [sink_list $clock $branch register]] $macros \
        [llength $cells] [format %.9e [lindex [power_sum $cells] 3]] [format %.9e [lindex [power_sum $registers] 3]]] \t]
}
close $file

# Write the top's signal nets for the activity's net count
set file [open $out/${run}_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $file [string map {\\ {}} [$net getName]]
    }
}
close $file
puts "cell_classes: $run: done"
