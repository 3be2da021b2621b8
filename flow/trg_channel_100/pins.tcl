# Channel partition pins

namespace eval ::pins {
    variable layer_name met3
    variable edge_margin 10.0

    # Sort bus bits by index, ports without an index first
    proc ports_in_order {patterns} {
        set named {}
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            set index -1
            regexp {\[([0-9]+)\]$} $name -> index
            lappend named [list $index $name]
        }
        return [lmap entry [lsort -integer -index 0 $named] { lindex $entry 1 }]
    }

    # Snap a position to the pin layer's horizontal tracks
    proc on_track {y} {
        variable track_origin
        variable track_pitch
        expr {$track_origin + $track_pitch * round(($y - $track_origin) / $track_pitch)}
    }

    # Spread a list of slots evenly from south to north on one edge
    # An empty slot leaves a gap between interfaces.
    proc place_edge {slots x} {
        variable bottom
        variable top
        variable edge_margin
        variable layer_name
        set step [expr {($top - $bottom - 2 * $edge_margin) / [llength $slots]}]
        set y [expr {$bottom + $edge_margin + $step / 2}]
        foreach name $slots {
            if {$name ne ""} {
                place_pin -pin_name $name -layer $layer_name -location [list $x [on_track $y]] -force_to_die_boundary
            }
            set y [expr {$y + $step}]
        }
        puts "pins: [llength [lsearch -all -not -exact $slots {}]] placed at x = $x"
    }

    proc place_all {} {
        variable layer_name
        variable bottom
        variable top
        variable track_origin
        variable track_pitch

        # Measure the die and the pin layer's tracks
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set left [expr {[$die xMin] / double($dbu)}]
        set right [expr {[$die xMax] / double($dbu)}]
        set bottom [expr {[$die yMin] / double($dbu)}]
        set top [expr {[$die yMax] / double($dbu)}]
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
        lassign [$grid getGridY] first second
        set track_origin [expr {$first / double($dbu)}]
        set track_pitch [expr {($second - $first) / double($dbu)}]

        # Place the samples on the west edge in lane order, lane 0 to the south
        place_edge [concat [ports_in_order {smp_data[*]}] [ports_in_order smp_valid]] $left

        # Place every other port on the east edge, grouped by interface, south to north
        set east {}
        foreach group {
            {rec_data[*] rec_valid}
            {evt_mask[*] evt_valid}
            {rst_sample_n clk_sample}
            {frac[*] frac_valid}
            {sel_lane[*] sel_valid}
            {cfg_data[*] cfg_addr[*] cfg_valid run}
            {scan_out[*] scan_in[*] test_mode scan_en}
        } {
            foreach pattern $group {
                lappend east {*}[ports_in_order $pattern]
            }
            lappend east {}
        }
        place_edge [lrange $east 0 end-1] $right

        # Check that every port has a place
        set unplaced [lmap bterm [$block getBTerms] {
            if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
            $bterm getName
        }]
        if {[llength $unplaced]} {
            error "pins: no place for [join $unplaced {, }]"
        }
    }
}

::pins::place_all
