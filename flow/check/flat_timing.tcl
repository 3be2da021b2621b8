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
set flat(top) snowpack_trg
set flat(partition) trg_channel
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
