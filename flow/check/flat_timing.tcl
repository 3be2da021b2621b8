# Flat timing of the top and its partitions

# Read the settings
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}
set flat(mode) [setting FLAT_MODE]
set flat(corner) [setting FLAT_CORNER]
set flat(sdc) [setting FLAT_SDC]
set flat(top_netlist) [setting FLAT_TOP_NETLIST]
set flat(partition_netlist) [setting FLAT_PARTITION_NETLIST]
set flat(top_spef) [file join [setting FLAT_TOP_PARASITICS] $flat(corner).spef]
set flat(partition_spef) [file join [setting FLAT_PARTITION_PARASITICS] $flat(corner).spef]
set flat(kit_lib) [file join [setting FLAT_KIT_LIB_DIR] sky130_fd_sc_hd__$flat(corner).lib]
set flat(sram_lib) [setting FLAT_SRAM_LIB]
set flat(top) [setting FLAT_TOP]
set flat(partition) [setting FLAT_PARTITION]
set flat(partitions) {u_channel0 u_channel1 u_channel2 u_channel3}
set flat(sram) sky130_sram_2kbyte_1rw1r_32x512_8
set flat(faults) {}
puts "flat_timing: mode $flat(mode), corner $flat(corner)"

# Stop at a missing input
foreach name {sdc top_netlist partition_netlist top_spef partition_spef kit_lib sram_lib} {
    if {![file readable $flat($name)]} {
        puts "flat_timing: FAIL, missing file $flat($name)"
        exit 1
    }
    puts "flat_timing: $name [file normalize $flat($name)]"
}

# Check that each SPEF describes its level
foreach {name design} [list top_spef $flat(top) partition_spef $flat(partition)] {
    set channel [open $flat($name)]
    set head [read $channel 2000]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $design} {
        lappend flat(faults) "[file tail $flat($name)] in [file dirname $flat($name)] is not the SPEF of $design"
    }
}

# Read the kit, the SRAM's view and both netlists
# The partition is linked as its netlist, so no Liberty view of it is read.
read_liberty $flat(kit_lib)
read_liberty $flat(sram_lib)
read_verilog $flat(partition_netlist)
read_verilog $flat(top_netlist)
link_design -hier $flat(top)
foreach partition $flat(partitions) {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        lappend flat(faults) "$partition is not a module of the netlist"
    }
}
set srams [get_cells -hierarchical * -filter "ref_name == $flat(sram)"]
puts "flat_timing: [llength [get_cells -hierarchical *]] cells, [llength $srams] SRAMs"
if {![llength $srams]} {
    lappend flat(faults) "no $flat(sram) in the netlist"
}

# Read the parasitics of the top and of each partition
# The reader's warnings are kept. With a final netlist they name the antenna
# diodes that the netlist leaves out, whose pin loads are then missing.
proc read_parasitics {} {
    with_output_to_variable text {
        read_spef $::flat(top_spef)
        foreach partition $::flat(partitions) {
            read_spef -path $partition $::flat(partition_spef)
        }
    }
    return $text
}
set spef_warnings [lsearch -all -inline [split [read_parasitics] "\n"] {*WARNING*}]
set diode_warnings [lsearch -all -inline -regexp $spef_warnings {(ANTENNA_[0-9]+|diode):DIODE}]
puts "flat_timing: [llength $spef_warnings] warnings from the SPEF reader, [llength $diode_warnings] of them on antenna diodes that the netlist lacks"
foreach line [lrange $spef_warnings 0 4] {
    puts "  $line"
}

# Read the constraints of the mode on the built tree
# The constraints pick their mode from ::sdc_mode before the environment,
# where the flow's SDC_MODE may be set, and leave it in ::mode.
set ::clock_tree_built 1
set ::sdc_mode $flat(mode)
read_sdc $flat(sdc)
if {![info exists ::mode] || $::mode ne $flat(mode)} {
    lappend flat(faults) "the constraints did not pick mode $flat(mode)"
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    puts "flat_timing: clock [get_name $clock] period [format %.3f [get_property $clock period]] ns"
}

# Set the sign-off derates
# The SRAM has a typical view alone, so its cells take 10% either way.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$flat(sram)]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$flat(sram)]

# Read the parasitics again for the loads that the constraints set
read_parasitics

# Check the annotation
# A driver without parasitics passes only where its net has no load.
with_output_to_variable update { report_worst_slack -max -digits 3 }
if {[regexp {(\d+) loads of (\d+) nets are not joined} $update -> loads nets]} {
    lappend flat(faults) "$loads loads of $nets nets are not joined to their drivers in the parasitics"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend flat(faults) "unparsed annotation report"
    set unannotated 0
    set partial 0
}
set loaded {}
set unloaded 0
set listed_partial 0
set section ""
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially)} $name -> section] || $name eq ""} continue
    if {$section eq "partially"} {
        incr listed_partial
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        lappend flat(faults) "unparsed annotation line: $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net]} {
        with_output_to_variable text { report_net $net }
        if {![regexp {Number of loads: (\d+)} $text -> loads]} {
            lappend flat(faults) "unparsed net report of [get_full_name $net]"
        }
    }
    if {$loads} {
        lappend loaded "$name drives [get_full_name $net] with $loads loads"
    } else {
        incr unloaded
    }
}
puts "flat_timing: parasitics: $unannotated drivers unannotated ($unloaded without a load), $partial partly annotated"
if {$unloaded + [llength $loaded] != $unannotated || $listed_partial != $partial} {
    lappend flat(faults) "the annotation report's lists do not match its counts"
}
if {[llength $loaded]} {
    lappend flat(faults) "[llength $loaded] loaded nets without parasitics"
    puts "flat_timing: loaded nets without parasitics:"
    foreach item $loaded {
        puts "  $item"
    }
}
if {$partial} {
    lappend flat(faults) "$partial drivers with partial parasitics"
}
puts $annotation

# Summarize the worst path of a full report: slack, ends and clock latencies
proc path_summary {report} {
    set summary [dict create slack "" from "" to "" launch - capture -]
    set starts [regexp -all -indices -inline {Startpoint: } $report]
    lappend starts [list [string length $report] 0]
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set path [string range $report [lindex $starts $index 0] [lindex $starts $index+1 0]-1]
        if {![regexp {Startpoint: (\S+)} $path -> from] || ![regexp {Endpoint: (\S+)} $path -> to] ||
            ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} {
            return [dict create slack "" from "" to "" launch - capture -]
        }
        if {[dict get $summary slack] ne "" && $slack >= [dict get $summary slack]} continue
        set latencies [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $path]
        set summary [dict create slack $slack from $from to $to launch - capture -]
        if {[llength $latencies] >= 2} {
            dict set summary launch [lindex $latencies 1]
        }
        if {[llength $latencies] >= 4} {
            dict set summary capture [lindex $latencies 3]
        }
    }
    return $summary
}

# Flag a path that starts or ends at an SRAM
proc sram_path {summary} {
    foreach sram $::srams {
        set name [get_full_name $sram]
        if {[string first "$name/" "[dict get $summary from]/"] == 0 || [string first "$name/" "[dict get $summary to]/"] == 0} {
            return 1
        }
    }
    return 0
}

# Measure worst and total negative slack of each check
# Setup includes recovery and hold includes removal.
foreach {check side} {setup max hold min} {
    with_output_to_variable worst { report_worst_slack -$side -digits 3 }
    with_output_to_variable total { report_tns -$side -digits 3 }
    with_output_to_variable path { report_checks -path_delay $side -digits 3 }
    set summary [path_summary $path]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst -> slack] || ![regexp {tns \S+ (-?[0-9.]+)} $total -> tns] ||
        [dict get $summary slack] eq ""} {
        lappend flat(faults) "unparsed $check slack report"
        puts "$worst$total$path"
        continue
    }
    set flat($check) $slack
    set note [expr {[sram_path $summary] ? ", an estimate (SRAM path)" : ""}]
    puts "flat_timing: $flat(mode) $flat(corner) $check worst slack $slack ns, TNS $tns ns$note"
    puts "flat_timing: $flat(mode) $flat(corner) $check worst path [dict get $summary from] to [dict get $summary to]"
    if {$slack < 0} {
        lappend flat(faults) "$check slack $slack ns in $flat(mode) at $flat(corner)"
    }
}

# Report the worst paths
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -format end
    report_checks -path_delay $side -fields {slew cap} -digits 3
}

# Time the SRAM paths
# The SRAM's view is typical only, so these slacks are estimates.
set sram_clock_pins [get_pins -of_objects $srams -filter "name =~ clk*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name !~ clk*"]
foreach {label options} [list "into the SRAMs" [list -to $sram_inputs] "out of the SRAMs" [list -from $sram_clock_pins]] {
    foreach {check side} {setup max hold min} {
        with_output_to_variable path { report_checks {*}$options -path_delay $side -digits 3 }
        set summary [path_summary $path]
        if {[dict get $summary slack] eq ""} {
            lappend flat(faults) "no $check path $label"
            continue
        }
        puts "flat_timing: estimate $check $label [dict get $summary slack] ns, [dict get $summary from] to [dict get $summary to]"
    }
}

# Measure the clock arrival at each register
# Each arrival is midway between early and late, as the budgets count it.
# Registers are grouped as the top's, each partition's and the SRAMs' pins.
set groups [concat top $flat(partitions) SRAM]
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pattern "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        set group top
        if {[get_property $cell ref_name] eq $flat(sram)} {
            set group SRAM
        } else {
            foreach partition $flat(partitions) {
                if {[string match $partition/* [get_full_name $cell]]} {
                    set group $partition
                }
            }
        }
        with_output_to_variable text { report_arrival -digits 4 $pin }
        if {![regexp $pattern $text -> early late]} {
            lappend flat(faults) "no rising arrival of $name at [get_full_name $pin]"
            continue
        }
        dict set arrivals $name [get_full_name $pin] [list $group $early $late [expr {($early + $late) / 2.0}]]
    }
}

# Find the registers on port paths
# Clocks, resets and test controls carry no budget.
set quiet_inputs {clk_sample clk_reg rst_sample_n rst_reg_n scan_en test_mode}
set budget_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $quiet_inputs} {
        lappend budget_inputs $port
    }
}
set port_cells {}
with_output_to_variable text {
    report_checks -from $budget_inputs -path_delay max -format short -group_path_count 100000 -endpoint_path_count 1
}
foreach {match name} [regexp -all -inline -line {^Endpoint: (\S+)} $text] {
    dict set port_cells $name 1
}
with_output_to_variable text {
    report_checks -to [all_outputs] -path_delay max -format short -group_path_count 100000 -endpoint_path_count 1
}
foreach {match name} [regexp -all -inline -line {^Startpoint: (\S+)} $text] {
    dict set port_cells $name 1
}
if {![dict size $port_cells]} {
    lappend flat(faults) "no register on a port path"
}

# Report insertion and skew by group
# The flat budgets count from the mean over every register, and sign-off
# counts the top's from the mean over its own registers alone.
proc statistics {values} {
    if {![llength $values]} {
        return {0 - - -}
    }
    list [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}
proc ns {value} {
    if {[string is double -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}
dict for {clock pins} $arrivals {
    set middles {}
    set top_middles {}
    dict for {pin entry} $pins {
        lassign $entry group early late middle
        lappend middles $middle
        if {$group eq "top"} {
            lappend top_middles $middle
        }
    }
    set mean [lindex [statistics $middles] 2]
    set top_mean [lindex [statistics $top_middles] 2]
    puts "flat_timing: clock $clock arrival in ns, mean [ns $mean] over all registers and [ns $top_mean] over the top's"
    puts [format "  %-11s %6s %9s %9s %9s %9s %9s %6s %9s %9s" group count earliest mean latest spread "vs top" ports "vs mean" "vs top"]
    foreach group $groups {
        set earlies {}
        set lates {}
        set group_middles {}
        set offsets {}
        dict for {pin entry} $pins {
            lassign $entry member early late middle
            if {$member ne $group} continue
            lappend earlies $early
            lappend lates $late
            lappend group_middles $middle
            if {[dict exists $port_cells [file dirname $pin]]} {
                lappend offsets [expr {$middle - $mean}]
            }
        }
        if {![llength $group_middles]} continue
        lassign [statistics $group_middles] count low average high
        set worst_offset -
        set worst_top_offset -
        foreach offset $offsets {
            if {$worst_offset eq "-" || abs($offset) > abs($worst_offset)} {
                set worst_offset $offset
            }
        }
        if {$worst_offset ne "-"} {
            set worst_top_offset [expr {$worst_offset + $mean - $top_mean}]
        }
        set row [list $group $count [ns [tcl::mathfunc::min {*}$earlies]] [ns $average] [ns [tcl::mathfunc::max {*}$lates]] \
            [ns [expr {$high - $low}]] [ns [expr {$average - $top_mean}]] [llength $offsets] [ns $worst_offset] [ns $worst_top_offset]]
        puts [format "  %-11s %6d %9s %9s %9s %9s %9s %6d %9s %9s" {*}$row]
        puts "flat_timing: arrival $flat(mode) $flat(corner) $clock [join $row { }]"
    }
}

# Compare each partition's clock pin with its registers
# The difference is the partition's own insertion delay.
foreach partition $flat(partitions) {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $partition/clk_sample] }
    if {![regexp {\(clk_sample \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        lappend flat(faults) "no clock arrival at $partition/clk_sample"
        continue
    }
    set pin_arrival [expr {($early + $late) / 2.0}]
    set middles {}
    dict for {pin entry} [dict get $arrivals clk_sample] {
        if {[lindex $entry 0] eq $partition} {
            lappend middles [lindex $entry 3]
        }
    }
    set inside [expr {[lindex [statistics $middles] 2] - $pin_arrival}]
    puts "flat_timing: partition $partition clock pin [ns $pin_arrival] ns, registers [ns [lindex [statistics $middles] 2]] ns, inside [ns $inside] ns"
}

# List the SRAMs' clock pins
dict for {pin entry} [dict get $arrivals clk_sample] {
    if {[lindex $entry 0] eq "SRAM"} {
        puts "flat_timing: SRAM clock pin $pin [ns [lindex $entry 1]] to [ns [lindex $entry 2]] ns"
    }
}

# Time the paths across the partition boundary
set boundary_inputs [get_pins -of_objects [get_cells $flat(partitions)] -filter "direction == input && name != clk_sample"]
set boundary_outputs [get_pins -of_objects [get_cells $flat(partitions)] -filter "direction == output"]
foreach {label pins} [list "into the partitions" $boundary_inputs "out of the partitions" $boundary_outputs] {
    foreach {check side} {setup max hold min} {
        with_output_to_variable path { report_checks -through $pins -path_delay $side -digits 3 }
        set summary [path_summary $path]
        if {[dict get $summary slack] eq ""} {
            lappend flat(faults) "no $check path $label"
            continue
        }
        set skew -
        if {[string is double -strict [dict get $summary capture]]} {
            set skew [ns [expr {[dict get $summary capture] - [dict get $summary launch]}]]
        }
        puts "flat_timing: boundary $check $label [dict get $summary slack] ns, launch latency [dict get $summary launch], capture latency [dict get $summary capture], skew $skew, [dict get $summary from] to [dict get $summary to]"
    }
}

# Read the partition's port budgets
# Its constraints are evaluated in a child interpreter with stand-ins for the
# SDC commands, so that they only record each delay and never touch the flat
# design.
proc partition_budgets {sdc} {
    set child [interp create]
    $child eval {
        set ::records {}
        set ::folder ""
        proc record {kind words} {
            set value ""
            set side both
            set targets {}
            for {set index 0} {$index < [llength $words]} {incr index} {
                set word [lindex $words $index]
                switch -- $word {
                    -max { set side max }
                    -min { set side min }
                    -setup { set side max }
                    -hold { set side min }
                    -clock - -reference_pin - -to - -through - -period - -name - -waveform { incr index }
                    -from { incr index; set targets [lindex $words $index] }
                    default {
                        if {[string index $word 0] eq "-" && ![string is double -strict $word]} continue
                        if {[string is double -strict $word] && $value eq ""} {
                            set value $word
                        } elseif {[lindex $word 0] in {ports clocks}} {
                            set targets $word
                        }
                    }
                }
            }
            lappend ::records [list $kind $side $value [lrange $targets 1 end]]
            return ""
        }
        proc get_ports {args} { list ports {*}[lindex $args end] }
        proc all_inputs {} { list ports }
        proc all_outputs {} { list ports }
        proc get_clocks {args} { list clocks {*}[lindex $args end] }
        proc at_mean_arrival {clock} { list -clock $clock }
        proc set_input_delay {args} { record input $args }
        proc set_output_delay {args} { record output $args }
        proc set_max_delay {args} { record max_delay $args }
        proc set_clock_uncertainty {args} { record uncertainty $args }
        proc unknown {args} { return "" }
        rename source tcl_source
        proc source {file} {
            if {[file dirname [file normalize $file]] ne $::folder} return
            uplevel #0 [list tcl_source $file]
        }
    }
    $child eval [list set ::folder [file dirname [file normalize $sdc]]]
    $child eval [list source $sdc]
    set records [$child eval { set ::records }]
    interp delete $child
    return $records
}

# Find the last record of a kind and side that names a port
proc budget_of {records kind side port} {
    set found ""
    foreach record $records {
        lassign $record record_kind record_side value patterns
        if {$record_kind ne $kind || $record_side ni [list $side both]} continue
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
                set found $value
            }
        }
    }
    return $found
}

# Read the early and late times of clk_sample's rising edge from a report
# A report without such a line, at a constant or unclocked pin, gives none.
proc rising_times {text} {
    set earlies {}
    set lates {}
    set other 0
    foreach {match clock edge rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        if {$clock ne "clk_sample" || $edge ne "^"} {
            incr other
            continue
        }
        foreach value [list $rise_early $fall_early] {
            if {[string is double -strict $value]} {
                lappend earlies $value
            }
        }
        foreach value [list $rise_late $fall_late] {
            if {[string is double -strict $value]} {
                lappend lates $value
            }
        }
    }
    list $earlies $lates $other
}

# Pick the least or greatest of a list, or nothing from an empty one
proc least {values} {
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}
proc greatest {values} {
    expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}
}

# Report the delay outside each partition interface against its budget
# An input's outside delay is its arrival at the partition pin, and an
# output's is the period less the required time at the pin. Both are counted
# as the partition's constraints count them, from the clock at its register
# nearest the mean arrival: late for the setup budget and early for the hold
# budget, and the output's required time gets back the clock uncertainty that
# the partition's own timing also takes off.
proc boundary_report {} {
    set sdc [expr {[info exists ::env(FLAT_PARTITION_SDC)] && $::env(FLAT_PARTITION_SDC) ne "" ? $::env(FLAT_PARTITION_SDC) :
        [file join [file dirname [file dirname $::flat(sdc)]] $::flat(partition) $::flat(mode).sdc]}]
    if {![file readable $sdc]} {
        puts "flat_timing: boundary report not made, no partition constraints at $sdc"
        return
    }
    set records [partition_budgets $sdc]
    set setup_uncertainty [budget_of $records uncertainty max clk_sample]
    set hold_uncertainty [budget_of $records uncertainty min clk_sample]
    if {$setup_uncertainty eq "" || $hold_uncertainty eq ""} {
        puts "flat_timing: boundary report not made, no clock uncertainty in $sdc"
        return
    }
    set period [get_property [get_clocks clk_sample] period]
    puts "flat_timing: boundary budgets from [file normalize $sdc], period [format %.3f $period] ns"

    # Find each partition's reference register
    set references {}
    foreach partition $::flat(partitions) {
        set entries {}
        dict for {pin entry} [dict get $::arrivals clk_sample] {
            if {[lindex $entry 0] eq $partition} {
                lappend entries $entry
            }
        }
        set mean [lindex [statistics [lmap entry $entries { lindex $entry 3 }]] 2]
        set nearest [lindex [lsort -real -index 0 [lmap entry $entries { list [expr {abs([lindex $entry 3] - $mean)}] {*}$entry }]] 0]
        dict set references $partition [list [lindex $nearest 2] [lindex $nearest 3]]
        puts "flat_timing: boundary reference $partition clock [ns [lindex $nearest 2]] to [ns [lindex $nearest 3]] ns"
    }

    # Measure every pin of every partition
    set interfaces {
        samples {smp_data smp_valid} selection {sel_valid sel_lane} configuration {cfg_valid cfg_addr cfg_data}
        run run reset rst_sample_n event {evt_valid evt_mask} record {rec_valid rec_data}
        fraction {frac_valid frac} scan {scan_in scan_out} test {scan_en test_mode}
    }
    set measured {}
    set other_clocks 0
    set untimed {}
    foreach partition $::flat(partitions) {
        lassign [dict get $references $partition] reference_early reference_late
        foreach pin [get_pins -of_objects [get_cells $partition]] {
            set port [string range [get_full_name $pin] [string length $partition/] end]
            if {$port eq "clk_sample"} continue
            set base [regsub {\[[0-9]+\]$} $port ""]
            set interface $base
            dict for {name bases} $interfaces {
                if {$base in $bases} {
                    set interface $name
                }
            }
            set direction [get_property $pin direction]
            set key [list $interface $direction]
            if {$direction eq "input"} {
                if {[catch { with_output_to_variable text { report_arrival -digits 4 $pin } } message]} {
                    lappend untimed "[get_full_name $pin] ($message)"
                    set text ""
                }
                lassign [rising_times $text] earlies lates other
                set early [least $earlies]
                set late [greatest $lates]
                set budget_max [budget_of $records input max $port]
                set budget_min [budget_of $records input min $port]
                set outside_max [expr {$late eq "" ? "" : $late - $reference_late}]
                set outside_min [expr {$early eq "" ? "" : $early - $reference_early}]
            } else {
                if {[catch { with_output_to_variable text { report_required -digits 4 $pin } } message]} {
                    lappend untimed "[get_full_name $pin] ($message)"
                    set text ""
                }
                lassign [rising_times $text] earlies lates other
                set hold_required [greatest $earlies]
                set setup_required [least $lates]
                set budget_max [budget_of $records output max $port]
                set budget_min [budget_of $records output min $port]
                set outside_max [expr {$setup_required eq "" ? "" : $period + $reference_early - $setup_uncertainty - $setup_required}]
                set outside_min [expr {$hold_required eq "" ? "" : $reference_late + $hold_uncertainty - $hold_required}]
            }
            incr other_clocks $other
            dict lappend measured $key [list [get_full_name $pin] $budget_max $outside_max $budget_min $outside_min \
                [budget_of $records max_delay max $port]]
        }
    }
    if {$other_clocks} {
        puts "flat_timing: boundary note: $other_clocks arrivals of other clocks or edges at partition pins are left out"
    }
    if {[llength $untimed]} {
        puts "flat_timing: boundary note: the timer gave no time at [llength $untimed] pins: [join $untimed {, }]"
    }

    # Print the worst pin of each interface and direction
    foreach key [lsort [dict keys $measured]] {
        lassign $key interface direction
        set rows [dict get $measured $key]
        set budgets [lsort -unique -real [lmap row $rows { if {[lindex $row 1] eq ""} continue; lindex $row 1 }]]
        set budget_text [expr {[llength $budgets] == 1 ? "[ns [lindex $budgets 0]] ns" :
            [llength $budgets] ? "[ns [lindex $budgets 0]] to [ns [lindex $budgets end]] ns" : "none"}]
        set bounds [lsort -unique [lmap row $rows { if {[lindex $row 5] eq ""} continue; lindex $row 5 }]]
        set bound_text [expr {[llength $bounds] ? ", max delay [join [lmap bound $bounds { ns $bound }] {, }] ns" : ""}]
        set worst ""
        set earliest ""
        foreach row $rows {
            lassign $row pin budget_max outside_max budget_min outside_min
            if {$outside_max ne "" && $budget_max ne ""} {
                set margin [expr {$budget_max - $outside_max}]
                if {$worst eq "" || $margin < [lindex $worst 0]} {
                    set worst [list $margin $outside_max $budget_max $pin]
                }
            }
            if {$outside_min ne "" && $budget_min ne ""} {
                set margin [expr {$outside_min - $budget_min}]
                if {$earliest eq "" || $margin < [lindex $earliest 0]} {
                    set earliest [list $margin $outside_min $budget_min $pin]
                }
            }
        }
        if {$worst eq ""} {
            puts "flat_timing: boundary $interface $direction no clocked path at [llength $rows] pins, budget $budget_text$bound_text"
            continue
        }
        lassign $worst margin outside budget pin
        puts "flat_timing: boundary $interface $direction worst outside delay [ns $outside] ns, budget [ns $budget] ns, margin [ns $margin] ns, at $pin$bound_text"
        if {$earliest ne ""} {
            lassign $earliest margin outside budget pin
            puts "flat_timing: boundary $interface $direction earliest outside delay [ns $outside] ns, hold budget [ns $budget] ns, margin [ns $margin] ns, at $pin"
        }
    }
}
# Make the boundary report
# It only reports, so an error in it is printed and leaves the verdict to the
# checks above.
if {[catch boundary_report message]} {
    puts "flat_timing: boundary report not made: $message"
}

# Report the timer's own skew and latency
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_clock_latency -digits 3

# Pass only with no fault
if {[llength $flat(faults)]} {
    foreach fault $flat(faults) {
        puts "flat_timing: FAULT $fault"
    }
    puts "flat_timing: FAIL in $flat(mode) at $flat(corner), [llength $flat(faults)] faults"
    exit 1
}
puts "flat_timing: PASS in $flat(mode) at $flat(corner)"
