# Slew at the SRAM input pins

# Read the settings
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sram_pin_slew: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}
set check(netlist) [setting SRAM_PIN_SLEW_NETLIST]
set check(partition_lib) [setting SRAM_PIN_SLEW_PARTITION_LIB]
set check(kit_lib) [setting SRAM_PIN_SLEW_KIT_LIB]
set check(sram_lib) [setting SRAM_PIN_SLEW_SRAM_LIB]
set check(sdc) [setting SRAM_PIN_SLEW_SDC]
set check(spef) [setting SRAM_PIN_SLEW_PARASITICS]
set check(top) [setting SRAM_PIN_SLEW_TOP]
set check(partition) [setting SRAM_PIN_SLEW_PARTITION]
set check(sram) sky130_sram_2kbyte_1rw1r_32x512_8
set check(banks) 8
set check(faults) {}

# Stop at a missing input
foreach name {netlist partition_lib kit_lib sram_lib sdc spef} {
    if {![file isfile $check($name)] || ![file readable $check($name)]} {
        puts "sram_pin_slew: FAIL, missing $name file $check($name)"
        exit 1
    }
    puts "sram_pin_slew: $name [file normalize $check($name)]"
}

# Read the limit from the SRAM's view
# The view's own 0.04 ns on addr0, addr1 and wmask0 is only where its tables
# end, and its other inputs carry none, so every input is held to the
# library's default.
set channel [open $check(sram_lib)]
set text [read $channel]
close $channel
set defaults [regexp -all -inline -line {^\s*default_max_transition\s*:\s*([^;\s]+)\s*;} $text]
if {[llength $defaults] != 2 || ![string is double -strict [lindex $defaults 1]] || [lindex $defaults 1] <= 0} {
    puts "sram_pin_slew: FAIL, no single default_max_transition in $check(sram_lib)"
    exit 1
}
if {![regexp -line {^\s*time_unit\s*:\s*"1ns"\s*;} $text]} {
    puts "sram_pin_slew: FAIL, the time unit of $check(sram_lib) is not 1ns"
    exit 1
}
set check(view_limit) [lindex $defaults 1]
if {[info exists ::env(SRAM_PIN_SLEW_LIMIT)] && $::env(SRAM_PIN_SLEW_LIMIT) ne ""} {
    set check(limit) $::env(SRAM_PIN_SLEW_LIMIT)
    if {![string is double -strict $check(limit)] || $check(limit) <= 0} {
        puts "sram_pin_slew: FAIL, SRAM_PIN_SLEW_LIMIT $check(limit) is not a time in ns"
        exit 1
    }
    puts "sram_pin_slew: limit [format %.3f $check(limit)] ns from SRAM_PIN_SLEW_LIMIT, in place of the view's [format %.3f $check(view_limit)] ns"
} else {
    set check(limit) $check(view_limit)
    puts "sram_pin_slew: limit [format %.3f $check(limit)] ns, the view's default_max_transition"
}

# Check that the SPEF describes the top
set channel [open $check(spef)]
set head [read $channel 2000]
close $channel
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne $check(top)} {
    lappend check(faults) "[file tail $check(spef)] in [file dirname $check(spef)] is not the SPEF of $check(top)"
}

# Link the top alone, with the partitions as macros
read_liberty $check(kit_lib)
read_liberty $check(sram_lib)
read_liberty $check(partition_lib)
read_verilog $check(netlist)
link_design $check(top)
with_output_to_variable units { report_units }
if {![regexp -line {^\s*time 1ns\s*$} $units]} {
    puts "sram_pin_slew: FAIL, the timer's time unit is not 1ns"
    puts $units
    exit 1
}
set partitions [get_cells -quiet * -filter "ref_name == $check(partition)"]
puts "sram_pin_slew: [llength [get_cells *]] cells, [llength $partitions] partitions"

# Find the SRAMs
set sram_cells {}
foreach cell [get_cells -quiet * -filter "ref_name == $check(sram)"] {
    dict set sram_cells [get_full_name $cell] $cell
}
set srams [lsort -dictionary [dict keys $sram_cells]]
puts "sram_pin_slew: [llength $srams] instances of $check(sram)"
if {[llength $srams] != $check(banks)} {
    puts "sram_pin_slew: FAIL, [llength $srams] instances of $check(sram), not $check(banks)"
    exit 1
}

# Read the parasitics and keep the reader's warnings
proc read_parasitics {} {
    with_output_to_variable text { read_spef $::check(spef) }
    return [lsort -unique [lsearch -all -inline [split $text "\n"] {*WARNING*}]]
}
set first_warnings [read_parasitics]

# Find the SPEF's pins that the netlist lacks
set missing {}
foreach line $first_warnings {
    if {[regexp {net (\S+) has no pin (\S+):(\S+)\.$} $line -> net instance pin]} {
        dict set missing $instance [list $net $pin]
    }
}

# Restore the antenna diodes among them
# The final netlist leaves out the antenna diodes, which the SPEF still joins
# to their nets. Each is made again from the master that the SPEF names, so
# that its pin load and its wire are counted when the parasitics are read
# again. Any other missing pin stays a warning.
set restored 0
set restored_on {}
if {[dict size $missing]} {
    set channel [open $check(spef)]
    set spef [read $channel]
    close $channel
    set map_start [string first "\n*NAME_MAP" $spef]
    set map_end [string first "\n*D_NET" $spef $map_start]
    set indices {}
    foreach {match index name} [regexp -all -inline -line {^\*([0-9]+) (\S+)$} [string range $spef $map_start $map_end]] {
        dict set indices $name $index
    }
    set masters {}
    foreach {match node master} [regexp -all -inline -line {^\*I \*([0-9]+:\S+) I \*D (\S+)$} $spef] {
        dict set masters $node $master
    }
    unset spef
    dict for {instance entry} $missing {
        lassign $entry net pin
        if {![dict exists $indices $instance] || ![dict exists $masters [dict get $indices $instance]:$pin]} continue
        set master [dict get $masters [dict get $indices $instance]:$pin]
        set instance_name [string map {\\ ""} $instance]
        set net_name [string map {\\ ""} $net]
        if {![string match -nocase *diode* $master] || [llength [get_cells -quiet $instance_name]] ||
            ![llength [get_lib_cells -quiet */$master]] || ![llength [get_nets -quiet $net_name]]} continue
        with_output_to_variable text {
            make_instance $instance_name [lindex [get_lib_cells */$master] 0]
            connect_pin $net_name $instance_name/$pin
        }
        incr restored
        dict set restored_on $net_name 1
    }
}
puts "sram_pin_slew: restored $restored antenna diodes that the netlist leaves out, on [dict size $restored_on] nets"

# Read the parasitics with the diodes in place
read_parasitics

# Read the func constraints on the built tree
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc $check(sdc)
if {![info exists ::mode] || $::mode ne "func"} {
    lappend check(faults) "the constraints did not pick mode func"
}
set_propagated_clock [all_clocks]

# Read the parasitics again for the loads that the constraints set
set warnings [read_parasitics]

# Update the timing
with_output_to_variable update { report_worst_slack -max -digits 3 }
if {[regexp {(\d+) loads of (\d+) nets are not joined} $update -> loads nets]} {
    lappend check(faults) "$loads loads of $nets nets are not joined to their drivers in the parasitics"
}

# Collect the input pins of every SRAM
set data_groups {addr0 addr1 wmask0 din0 csb0 csb1 web0}
set clock_groups {clk0 clk1}
set pins {}
set sram_nets {}
foreach sram $srams {
    set found {}
    foreach pin [get_pins -of_objects [dict get $sram_cells $sram] -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        set group [regsub {\[[0-9]+\]$} $name ""]
        if {$group ni [concat $data_groups $clock_groups]} {
            lappend check(faults) "unexpected input [get_full_name $pin]"
            continue
        }
        dict set found $group 1
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            lappend check(faults) "[get_full_name $pin] is not connected"
            continue
        }
        set drivers {}
        set described {}
        set tie_cells 0
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name $driver]
            lappend described "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
            set port [get_property $driver liberty_port]
            if {$port ne "" && [get_property $port function] in {0 1}} {
                incr tie_cells
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
            lappend drivers [get_full_name $port]
            lappend described "port [get_full_name $port]"
        }
        dict set sram_nets [get_full_name $net] [get_full_name $pin]
        dict set pins [get_full_name $pin] [dict create sram $sram name [get_full_name $pin] group $group pin $pin \
            net [get_full_name $net] drivers $drivers driver_text [join $described ", "] \
            tied [expr {[llength $drivers] && $tie_cells == [llength $drivers]}]]
    }
    foreach group [concat $data_groups $clock_groups] {
        if {![dict exists $found $group]} {
            lappend check(faults) "$sram has no input $group"
        }
    }
}
puts "sram_pin_slew: [dict size $pins] input pins on [dict size $sram_nets] nets"

# Check the annotation of every net to an SRAM pin
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend check(faults) "unparsed annotation report"
    puts $annotation
    set unannotated ?
    set partial ?
}
set listed {}
foreach line [split $annotation "\n"] {
    set name [string map {\\ ""} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} continue
    dict set listed $name 1
}
set bare 0
dict for {name entry} $pins {
    foreach driver [dict get $entry drivers] {
        if {[dict exists $listed $driver]} {
            lappend check(faults) "net [dict get $entry net] to $name has no parasitics from $driver"
            incr bare
        }
    }
    if {![llength [dict get $entry drivers]]} {
        lappend check(faults) "net [dict get $entry net] to $name has no driver"
    }
}

# Check the reader's warnings on those nets
# Each names an element of the SPEF that could not be placed, so its load is
# missing from the slew.
set warned 0
foreach line $warnings {
    if {[regexp {net (\S+) has no} [string map {\\ ""} $line] -> net] && [dict exists $sram_nets $net]} {
        lappend check(faults) "SPEF reader warning on SRAM net $net: [string trim $line]"
        incr warned
    }
}
set diode_nets [llength [lmap net [dict keys $restored_on] { if {![dict exists $sram_nets $net]} continue; set net }]]
puts "sram_pin_slew: parasitics: $unannotated drivers of the design unannotated and $partial partly annotated, $bare of them on the SRAM nets"
puts "sram_pin_slew: [llength $first_warnings] warnings from the SPEF reader before the diodes were restored, [llength $warnings] after, $warned of them on the SRAM nets"
puts "sram_pin_slew: $diode_nets SRAM nets with restored antenna diodes"

# Tell a finite time
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

# Measure the worst slew of every pin
# A pin held by a tie cell has no arrival and keeps the tiny slew of its
# wire. It is counted apart and still held to the limit.
set timed 0
set tied_count 0
set over 0
dict for {name entry} $pins {
    set pin [dict get $entry pin]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set is_tied [dict get $entry tied]
    set has_arrival [expr {[finite [get_property $pin arrival_max_rise]] && [finite [get_property $pin arrival_max_fall]]}]
    if {![finite $rise] || ![finite $fall] || $rise < 0 || $fall < 0} {
        lappend check(faults) "no slew at $name"
        dict unset pins $name
        continue
    }
    if {$is_tied} {
        incr tied_count
    } elseif {!$has_arrival || $rise <= 0 || $fall <= 0} {
        lappend check(faults) "no timed slew at $name (rise $rise, fall $fall ns)"
        dict unset pins $name
        continue
    } else {
        incr timed
    }
    set worst [expr {max($rise, $fall)}]
    set edge [expr {$rise >= $fall ? "rise" : "fall"}]
    dict set pins $name [dict merge $entry [dict create rise $rise fall $fall worst $worst edge $edge]]
    if {$worst > $check(limit)} {
        lappend check(faults) "$name slew [format %.3f $worst] ns $edge over the limit [format %.3f $check(limit)] ns, driven by [dict get $entry driver_text]"
        incr over
    }
}
puts "sram_pin_slew: $timed pins timed, $tied_count held by tie cells, $over over the limit"

# Pick the worst pin of a list
proc worst_of {names} {
    set worst ""
    foreach name $names {
        if {$worst eq "" || [dict get $::pins $name worst] > [dict get $::pins $worst worst]} {
            set worst $name
        }
    }
    return $worst
}

# Print the worst pin of each group in each bank
puts "sram_pin_slew: worst slew at ss in ns, largest of rise and fall"
set all_data {}
set all_clocks {}
foreach sram $srams {
    foreach group [concat $data_groups $clock_groups] {
        set members [dict keys [dict filter $pins script {name entry} {
            expr {[dict get $entry sram] eq $sram && [dict get $entry group] eq $group}
        }]]
        if {$group in $clock_groups} {
            lappend all_clocks {*}$members
        } else {
            lappend all_data {*}$members
        }
        set worst [worst_of $members]
        if {$worst eq ""} {
            puts "sram_pin_slew: $sram $group no measured pin"
            continue
        }
        set entry [dict get $pins $worst]
        set tied_members [llength [lmap name $members { if {![dict get $pins $name tied]} continue; set name }]]
        set note [expr {$tied_members ? ", $tied_members of [llength $members] pins tied" : ""}]
        set kind [expr {$group in $clock_groups ? "clock" : "data"}]
        puts [format "sram_pin_slew: %s %s %-6s %.3f at %s (rise %.3f, fall %.3f)%s" $sram $kind $group \
            [dict get $entry worst] [dict get $entry name] [dict get $entry rise] [dict get $entry fall] $note]
    }
}

# Print the worst pin over all banks
foreach {kind members} [list "data pin" $all_data "clock pin" $all_clocks] {
    set worst [worst_of $members]
    if {$worst eq ""} {
        lappend check(faults) "no measured SRAM $kind"
        continue
    }
    set entry [dict get $pins $worst]
    puts [format "sram_pin_slew: worst %s %s %.3f ns %s, driven by %s, limit %.3f ns, margin %.3f ns" $kind $worst \
        [dict get $entry worst] [dict get $entry edge] [dict get $entry driver_text] $check(limit) \
        [expr {$check(limit) - [dict get $entry worst]}]]
}

# Pass only with no fault
if {[llength $check(faults)]} {
    foreach fault [lrange $check(faults) 0 49] {
        puts "sram_pin_slew: FAULT $fault"
    }
    if {[llength $check(faults)] > 50} {
        puts "sram_pin_slew: [expr {[llength $check(faults)] - 50}] more faults left out"
    }
    puts "sram_pin_slew: FAIL, [llength $check(faults)] faults"
    exit 1
}
puts "sram_pin_slew: PASS"
