# Worst setup paths by class

# Read the slow corner and the layout
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $::env(TIMING_DB)
set stage [file rootname [file tail $::env(TIMING_DB)]]
puts "path_classes: $stage in mode $::env(SDC_MODE)"

# Time the built tree once there is one
if {[scan $stage %d] >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC)
if {[scan $stage %d] >= 4} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[regexp {^(5_2|5_3|5_route|6_)} $stage]} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {[scan $stage %d] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Name the unit of a path's end: its first level of hierarchy, or a port
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regsub {\[.*} $name {} name
        return "port $name"
    }
    set instance [lindex [split $name /] 0]
    if {[regexp {^([^.]+)\.} $instance -> unit]} {
        regsub {\[\d+\]$} $unit {} unit
        return $unit
    }
    return "(top) [regsub {\[\d+\].*|\$.*} $instance {}]"
}

# Take the worst path to each endpoint, and the worst of each class
set limit [expr {[info exists ::env(PATH_CLASS_ENDPOINTS)] ? $::env(PATH_CLASS_ENDPOINTS) : 20000}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
array set worst {}
array set count {}
array set example {}
foreach path $paths {
    set slack [get_property $path slack]
    set from [unit_of [get_property $path startpoint]]
    set to [unit_of [get_property $path endpoint]]
    set class "$from -> $to"
    incr count($class)
    if {![info exists worst($class)] || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
}
if {[llength $paths] == 0} {
    error "path_classes: no timed path"
}

# Print the classes, worst first
set classes [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : ($::worst($a) > $::worst($b))}}}} [array names worst]]
puts [format "path_classes: %d endpoints in %d classes at ss, worst slack first" [llength $paths] [llength $classes]]
foreach class $classes {
    puts [format "path_classes: %8.3f ns %6d endpoints  %s  (%s)" $worst($class) $count($class) $class $example($class)]
}

# Print the worst path of each one-clock loop, from its registers back to them
# LOOP_REGISTERS holds name=pattern,pattern entries, one for each loop.
if {[info exists ::env(LOOP_REGISTERS)]} {
    foreach entry $::env(LOOP_REGISTERS) {
        lassign [split $entry =] name patterns
        set registers [get_cells [split $patterns ,]]
        if {[llength $registers] == 0} {
            error "path_classes: loop $name matches no register"
        }
        set loop_paths [find_timing_paths -path_delay max -corner slow -from $registers -to $registers -sort_by_slack]
        if {[llength $loop_paths] == 0} {
            error "path_classes: loop $name has no timed path"
        }
        set path [lindex $loop_paths 0]
        puts [format "path_classes: loop %s: %d registers, worst slack %.3f ns at ss, %s to %s" $name [llength $registers] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        set into [lindex [find_timing_paths -path_delay max -corner slow -to $registers -sort_by_slack] 0]
        puts [format "path_classes: loop %s: worst slack into its registers %.3f ns at ss, %s to %s" $name \
            [get_property $into slack] [get_full_name [get_property $into startpoint]] [get_full_name [get_property $into endpoint]]]
    }
}
