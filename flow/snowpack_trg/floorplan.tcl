# Top floorplan

# Plan
set west_strip 20.0
set partition_channel 40.0
set bank_gap 100.0
set east_strip 60.0
set edge_channel 40.0
# Size the row channels for their nets
# A write channel serves four write ports and a read channel four read ports.
# At 64 um the write channels' east mouths overflowed, and at 80 um so did the
# read channel's.
set write_channel 80.0
set read_channel 86.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set sram_grid 6.9
set sram_top_offset 0.8
set partition_pattern {^u_channel([0-3])$}
set bank_pattern {bank[^0-9]*([0-7])}
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8

# Read the core
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $dbu} }]
lassign $core_box core_left core_bottom core_right core_top
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / $dbu}]
set row_height [expr {[$row_site getHeight] / $dbu}]

# Find macros by instance name
proc find_macros {pattern master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match $master_pattern [$master getName]]} continue
        if {[regexp $pattern [$inst getName] -> index]} {
            if {[dict exists $found $index]} {
                error "floorplan: [$inst getName] and [[dict get $found $index] getName] both match index $index"
            }
            dict set found $index $inst
        }
    }
    return $found
}
set partitions [find_macros $partition_pattern *]
set banks [find_macros $bank_pattern $bank_master]
if {[dict size $partitions] != 4 || [dict size $banks] != 8} {
    error "floorplan: found [dict size $partitions] partitions and [dict size $banks] banks, expected 4 and 8"
}
set planned [concat [dict values $partitions] [dict values $banks]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $planned} {
        error "floorplan: macro [$inst getName] has no place in the plan"
    }
}

# Measure the masters
proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]
}
lassign [size_of [dict get $partitions 0]] partition_width partition_height
lassign [size_of [dict get $banks 0]] bank_width bank_height

# Split the width between spine, bank columns and east strip
proc to_sites {value origin site} { expr {$origin + floor(($value - $origin) / $site + 1e-9) * $site} }
set east_column [to_sites [expr {$core_right - $east_strip - $bank_width}] $core_left $site_width]
set west_column [to_sites [expr {$east_column - $bank_gap - $bank_width}] $core_left $site_width]
set stack_left [to_sites [expr {$core_left + $west_strip}] $core_left $site_width]
set spine [expr {$west_column - $stack_left - $partition_width}]
set east_strip [expr {$core_right - $east_column - $bank_width}]
puts [format "floorplan: west strip %.2f um, spine %.2f um, column gap %.2f um, east strip %.2f um" \
    [expr {$stack_left - $core_left}] $spine [expr {$east_column - $west_column - $bank_width}] $east_strip]
if {$spine < 200.0} {
    error [format "floorplan: a spine of %.2f um is too narrow" $spine]
}

# Place the partitions on the west edge, channel 0 to the south
# The stack is centred on the core, so the register file gets the room above
# it, under the north edge. A strip of rows west of the stack holds the
# buffers of the sample ports; beyond the halo it is wider than 14 um, so its
# rows get taps. The pitch and the offset are whole rows, which keeps the
# partitions' pins on the top's tracks.
set partition_pitch [expr {floor(($partition_height + $partition_channel) / $row_height + 1e-9) * $row_height}]
set stack_height [expr {3 * $partition_pitch + $partition_height}]
set stack_bottom [expr {$core_bottom + floor(($core_top - $core_bottom - $stack_height) / 2 / $row_height) * $row_height}]
if {$stack_bottom < $core_bottom} {
    error [format "floorplan: the partition stack of %.2f um is taller than the core" $stack_height]
}
dict for {index inst} $partitions {
    set y [expr {$stack_bottom + $index * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $stack_left $y] -orientation R0 -exact
}
puts [format "floorplan: partition stack %.2f um tall with %.2f um channels, %.2f um below and %.2f um above it" \
    $stack_height [expr {$partition_pitch - $partition_height}] [expr {$stack_bottom - $core_bottom}] \
    [expr {$core_top - $stack_bottom - $stack_height}]]

# Choose the bank rows' top edges
# Each top edge sits 0.8 um above a multiple of 6.9 um, where the router was
# seen to reach the SRAM's top pins; other offsets overflowed.
set tops {}
set previous $core_bottom
foreach channel [list $edge_channel $write_channel $read_channel $write_channel] {
    set lowest [expr {$previous + $channel + $bank_height}]
    set steps [expr {int(ceil(($lowest - $sram_top_offset) / $sram_grid - 1e-9))}]
    set top [expr {$steps * $sram_grid + $sram_top_offset}]
    puts [format "floorplan: bank row top at %.2f, %.2f um channel below" $top [expr {$top - $bank_height - $previous}]]
    lappend tops $top
    set previous $top
}
set north_channel [expr {$core_top - [lindex $tops end]}]
puts [format "floorplan: %.2f um channel above the banks" $north_channel]
if {$north_channel < $edge_channel} {
    error [format "floorplan: %.2f um above the banks, %.2f um wanted" $north_channel $edge_channel]
}

# Place the banks in two columns of four
# Banks 2p and 2p+1 share row p. Rows 0 and 2 are mirrored, so that rows 0
# and 1, and rows 2 and 3, face each other with their write ports.
dict for {index inst} $banks {
    set row [expr {$index / 2}]
    set x [expr {$index % 2 ? $east_column : $west_column}]
    set y [expr {round(([lindex $tops $row] - $bank_height) / 0.005) * 0.005}]
    set orientation [expr {$row % 2 ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Keep the row channels' west mouths free of cells
# Every net of a row channel turns into the spine at its west mouth, and the
# placer fills the mouth with logic and repair buffers, whose pins take the
# horizontal tracks that those nets need. A hard blockage keeps the first
# stretch of each channel for wires alone.
set mouth_depth [expr {[info exists ::env(MOUTH_DEPTH)] ? $::env(MOUTH_DEPTH) : 80.0}]
set mouth_apron [expr {[info exists ::env(MOUTH_APRON)] ? $::env(MOUTH_APRON) : 0.0}]
set previous_top $core_bottom
foreach top [concat $tops [list $core_top]] {
    set bottom [expr {$previous_top == $core_bottom ? $core_bottom : $previous_top}]
    set upper [expr {$top == $core_top ? $core_top : $top - $bank_height}]
    if {$mouth_depth > 0 && $upper > $bottom} {
        odb::dbBlockage_create $block [expr {round(($west_column - $halo_x - $mouth_apron) * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round(($west_column + $mouth_depth) * $dbu)}] [expr {round($upper * $dbu)}]
        puts [format "floorplan: mouth blockage %.2f um deep, %.2f to %.2f" $mouth_depth $bottom $upper]
    }
    set previous_top $top
}

# Keep cells off the macros' edges
# The tap step cuts the rows under the same halo, so no cell can stand there.
foreach inst $planned {
    set_macro_halo -macro_name [$inst getName] -halo [list $halo_x $halo_y $halo_x $halo_y]
    $inst setPlacementStatus FIRM
}

# Keep the metal revision cells
# Tie fanout repair, which follows this script, would replace each by new tie
# cells of other names. A metal-only change of the revision needs each bit's
# own cell, under its own name.
set revision_cells 0
foreach inst [$block getInsts] {
    if {[string match *u_metal_revision.bits*.u_tie [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_cells
    }
}
if {$revision_cells != 4} {
    error "floorplan: found $revision_cells metal revision cells, expected 4"
}
puts "floorplan: kept $revision_cells metal revision cells"

# Place the pins against the placed partitions
source [file join [file dirname [info script]] pins.tcl]
