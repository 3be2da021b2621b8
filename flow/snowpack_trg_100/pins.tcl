# Top pins

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / $dbu} }]
lassign $die_box die_left die_bottom die_right die_top
set horizontal_layer met3
set vertical_layer met2

# Sort bus bits by index, ports without an index first
proc ports_in_order {patterns} {
    set named {}
    foreach port [get_ports -quiet $patterns] {
        set name [get_full_name $port]
        set index -1
        regexp {\[([0-9]+)\]$} $name -> index
        lappend named [list $index $name]
    }
    lmap entry [lsort -integer -index 0 $named] { lindex $entry 1 }
}

# Snap a position to a layer's tracks
proc on_track {value layer_name axis} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set points [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [expr {[lindex $points 0] / $dbu}]
    set pitch [expr {([lindex $points 1] - [lindex $points 0]) / $dbu}]
    expr {$origin + $pitch * round(($value - $origin) / $pitch)}
}

# Spread slots evenly between two points of one edge
# An empty slot leaves a gap between interfaces.
proc place_run {slots edge from to layer die_box} {
    lassign $die_box left bottom right top
    set step [expr {($to - $from) / [llength $slots]}]
    set along [expr {$from + $step / 2}]
    foreach name $slots {
        if {$name ne ""} {
            switch $edge {
                west { set location [list $left [on_track $along $layer y]] }
                east { set location [list $right [on_track $along $layer y]] }
                south { set location [list [on_track $along $layer x] $bottom] }
                north { set location [list [on_track $along $layer x] $top] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        }
        set along [expr {$along + $step}]
    }
    puts [format "pins: %d on the %s edge from %.1f to %.1f" [llength [lsearch -all -not -exact $slots {}]] $edge $from $to]
}

# Join interfaces into slots with a gap between them
proc slots_of {groups} {
    set slots {}
    foreach group $groups {
        foreach pattern $group {
            lappend slots {*}[ports_in_order $pattern]
        }
        lappend slots {}
    }
    lrange $slots 0 end-1
}

# Find the stack's east edge, the banks' west edge and the bank rows
set stack_east $die_left
set banks_west $die_right
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[regexp {^u_channel[0-3]$} [$inst getName]]} {
        set stack_east [expr {max($stack_east, [$box xMax] / $dbu)}]
    } elseif {[[$inst getMaster] isBlock]} {
        set banks_west [expr {min($banks_west, [$box xMin] / $dbu)}]
        dict set rows [$box yMin] [$box yMax]
    }
}
set row_bottoms [lsort -integer [dict keys $rows]]
if {[llength $row_bottoms] != 4} {
    error "pins: found [llength $row_bottoms] bank rows, expected 4"
}

# Centre of the channel above a bank row
proc channel_centre {rows row_bottoms row dbu} {
    set top [dict get $rows [lindex $row_bottoms $row]]
    set next [lindex $row_bottoms [expr {$row + 1}]]
    expr {($top + $next) / 2.0 / $dbu}
}

# Place each channel's samples level with its partition's own pins
foreach inst [$block getInsts] {
    if {![regexp {^u_channel([0-3])$} [$inst getName] -> index]} continue
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^smp_(data\[[0-9]+\]|valid)$} [[$iterm getMTerm] getName] -> bit]} continue
        set port "smp${index}_$bit"
        if {[$block findBTerm $port] eq "NULL"} {
            error "pins: $port is missing, though [$inst getName] has [[$iterm getMTerm] getName]"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "pins: [$inst getName]/[[$iterm getMTerm] getName] has no shape"
        }
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        place_pin -pin_name $port -layer $layer -location [list $die_left [on_track [expr {$y / $dbu}] $layer y]] \
            -force_to_die_boundary
        incr count
    }
    puts "pins: $count samples of channel $index on the west edge beside [$inst getName]"
}

# Place the read port and the trigger on the east edge
# Each group faces the mouth of a bank row channel, so that its nets reach the
# spine along the channel: the read port the read channel between the second
# and third rows, the trigger the write channel above the third row.
set pin_pitch 2.72
foreach {groups row} {
    {{rd_rsp_data[*] rd_rsp_valid rd_rsp_ready} {rd_req_addr[*] rd_req_valid rd_req_ready}} 1
    {{trig_time[*]} {trig_frac[*] trig_channel[*] trig_valid}} 2
} {
    set slots [slots_of $groups]
    set centre [channel_centre $rows $row_bottoms $row $dbu]
    set half [expr {[llength $slots] * $pin_pitch / 2.0}]
    place_run $slots east [expr {$centre - $half}] [expr {$centre + $half}] $horizontal_layer $die_box
}

# Place the register port on the north edge above the stack
place_run [slots_of {
    {reg_wdata[*]}
    {reg_addr[*] reg_write reg_req}
    {clk_reg rst_reg_n}
    {reg_ack reg_rdata[*]}
}] north [expr {$die_left + 40.0}] [expr {$stack_east - 30.0}] $vertical_layer $die_box

# Place clock, reset and test pins on the south edge below the spine
# The clock sits in the middle of the run, under the spine's centre.
place_run [slots_of {
    {scan_in[*]}
    {scan_en test_mode}
    {clk_sample rst_sample_n}
    {scan_out[*]}
}] south [expr {$stack_east + 10.0}] [expr {$banks_west - 10.0}] $vertical_layer $die_box

# Check that every port has a place
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced {, }]"
}
