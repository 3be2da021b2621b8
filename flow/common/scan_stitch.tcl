# Scan stitch by location

namespace eval ::scan_stitch {
    # Read a setting, or its default
    proc setting {name fallback} {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            return $::env($name)
        }
        return $fallback
    }

    # Centre of an instance or port
    proc centre {object} {
        set box [$object getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # Trace a clock net back through gates and buffers to its port
    proc clock_root {net} {
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    break
                }
            }
            if {$driver eq "NULL"} {
                return ""
            }
            set clock_pin [$driver findITerm CLK]
            if {$clock_pin ne "NULL"} {
                set net [$clock_pin getNet]
                continue
            }
            set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $inputs] != 1} {
                return ""
            }
            set net [[lindex $inputs 0] getNet]
        }
        return ""
    }

    # Tell whether a flop only feeds the data pin of one other flop
    # A synchronizer's first stage is such a flop, and no chain may end on one.
    proc feeds_one_flop {inst} {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set loads [loads_of $net]
        if {[llength $loads] != 1} {
            return 0
        }
        set load [lindex $loads 0]
        expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}
    }

    # Tell whether a flop has an asynchronous reset or set
    proc has_reset {inst} {
        set master [$inst getMaster]
        expr {[$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL"}
    }

    # Order flops in a snake over strips, from the side and end nearest a point
    proc snake {flops start_x start_y} {
        set ys [lmap inst $flops { lindex [centre $inst] 1 }]
        set xs [lmap inst $flops { lindex [centre $inst] 0 }]
        set low [tcl::mathfunc::min {*}$ys]
        set high [tcl::mathfunc::max {*}$ys]
        set left [tcl::mathfunc::min {*}$xs]
        set right [tcl::mathfunc::max {*}$xs]
        set area [expr {max(1.0, double($high - $low) * ($right - $left))}]
        set strip_height [expr {sqrt(2.0 * $area / [llength $flops])}]
        set strips [expr {max(2, 2 * int(round(($high - $low) / $strip_height / 2.0)))}]
        set strip_height [expr {max(1.0, double($high - $low + 1) / $strips)}]
        set rows {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            dict set rows $strip {}
        }
        foreach inst $flops x $xs y $ys {
            set strip [expr {min($strips - 1, int(($y - $low) / $strip_height))}]
            dict lappend rows $strip [list $x $inst]
        }
        set order [lsort -integer [dict keys $rows]]
        if {abs($start_y - $high) < abs($start_y - $low)} {
            set order [lreverse $order]
        }
        set westward [expr {abs($start_x - $right) < abs($start_x - $left)}]
        set chain {}
        foreach strip $order {
            set row [lsort -integer -index 0 [dict get $rows $strip]]
            if {$westward} {
                set row [lreverse $row]
            }
            lappend chain {*}[lmap entry $row { lindex $entry 1 }]
            set westward [expr {!$westward}]
        }
        return $chain
    }

    # Place a new cell at a point inside the core
    proc place_at {inst x y} {
        variable core
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # Remove a driver that nothing reads any more, and the ties and buffers before it
    # The net named by keep stays, with its driver.
    proc remove_dead {inst {keep ""}} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return
            }
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach net $inputs {
            if {$net eq "NULL" || $net eq $keep || [llength [$net getBTerms]] || [llength [loads_of $net]]} continue
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                $iterm disconnect
                remove_dead $driver $keep
            }
            odb::dbNet_destroy $net
        }
    }

    # Input pins on a net
    proc loads_of {net} {
        lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
    }

    # Tell whether an instance is a buffer, or an inverter
    proc is_buffer {inst {kind is_buffer}} {
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        expr {$cell ne "" && [get_property $cell $kind]}
    }

    # Output net of an instance, or NULL
    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    # Follow an input port's net through the buffer that the flow put behind it
    proc past_port_buffer {net} {
        set loads [loads_of $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set output [output_net [[lindex $loads 0] getInst]]
        expr {$output eq "NULL" ? $net : $output}
    }

    # Collect the loads behind a net's buffers and inverter pairs
    # Each entry is a load and the number of inverters before it.
    proc loads_behind {net inverted cells} {
        upvar $cells removed
        set found {}
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set inverter [is_buffer $inst is_inverter]
            if {!$inverter && ![is_buffer $inst]} {
                lappend found [list $iterm $inverted]
                continue
            }
            set output [output_net $inst]
            lappend removed [list $inst $output]
            if {$output ne "NULL"} {
                lappend found {*}[loads_behind $output [expr {($inverted + $inverter) % 2}] removed]
            }
        }
        return $found
    }

    # Remove the buffers and inverter pairs behind a net, moving their loads onto it
    proc flatten_buffers {net} {
        set removed {}
        set loads [loads_behind $net 0 removed]
        if {[llength [lsearch -all -index 1 $loads 1]]} {
            puts "scan stitch: the scan enable reaches some loads inverted, so its buffers stay"
            return
        }
        foreach entry $removed {
            lassign $entry inst output
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
        }
        foreach entry $loads {
            set load [lindex $entry 0]
            if {[$load getNet] ne "NULL"} {
                $load disconnect
            }
            $load connect $net
        }
    }

    # Build the scan enable tree by location, level by level
    proc buffer_level {net loads level} {
        variable block
        variable buffer_master
        variable enable_fanout
        variable core
        if {[llength $loads] <= $enable_fanout} {
            return
        }
        set width [expr {[$core dx]}]
        set height [expr {[$core dy]}]
        set tiles [expr {double([llength $loads]) / $enable_fanout}]
        set columns [expr {max(1, int(ceil(sqrt($tiles * $width / $height))))}]
        set rows [expr {max(1, int(ceil($tiles / $columns)))}]
        set groups {}
        foreach iterm $loads {
            lassign [centre [$iterm getInst]] x y
            set column [expr {min($columns - 1, int(($x - [$core xMin]) * $columns / $width))}]
            set row [expr {min($rows - 1, int(($y - [$core yMin]) * $rows / $height))}]
            dict lappend groups "$column,$row" $iterm
        }
        set inputs {}
        dict for {tile members} $groups {
            # Name the buffer apart from its net, as Verilog keeps both in one scope
            set name "${net}_tree${level}_[string map {, _} $tile]"
            set leaf_net [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
            set sum_x 0
            set sum_y 0
            foreach iterm $members {
                lassign [centre [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $leaf_net
            }
            [$buffer findITerm X] connect $leaf_net
            [$buffer findITerm A] connect [$block findNet $net]
            place_at $buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            lappend inputs [$buffer findITerm A]
        }
        puts "scan stitch: level $level of the $net tree has [dict size $groups] buffers"
        buffer_level $net $inputs [expr {$level + 1}]
    }

    # Order a chain's flops from a point, and end it on a flop that may end a chain
    # A flop with a reset is taken where there is one, so that the scan output
    # is known once the reset has acted.
    proc chain_order {index members start_x start_y} {
        variable falling
        set rising [lmap inst $members { expr {[dict exists $falling $inst] ? [continue] : $inst} }]
        set fallers [lmap inst $members { expr {[dict exists $falling $inst] ? $inst : [continue]} }]
        set order {}
        if {[llength $rising]} {
            lappend order {*}[snake $rising $start_x $start_y]
        }
        if {[llength $fallers]} {
            lappend order {*}[snake $fallers $start_x $start_y]
        }

        # Move the last flop that is no synchronizer stage to the end
        set last -1
        foreach wanted {reset any} {
            for {set candidate [expr {[llength $order] - 1}]} {$candidate >= 0} {incr candidate -1} {
                set inst [lindex $order $candidate]
                if {[feeds_one_flop $inst]} continue
                if {$wanted eq "reset" && ![has_reset $inst]} continue
                set last $candidate
                break
            }
            if {$last >= 0} break
        }
        if {$last < 0} {
            error "scan stitch: chain $index has only flops that feed one flop"
        }
        concat [lreplace $order $last $last] [list [lindex $order $last]]
    }

    # Connect scan data from a net through a chain of flops, and return the last net
    proc connect_chain {previous order} {
        variable block
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$q getNet]
        }
        return $previous
    }

    # Drive a scan output port from a net through a buffer, in place of its old driver
    proc drive_scan_output {index scan_out net {keep ""}} {
        variable block
        variable buffer_master
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set old [$iterm getInst]
                $iterm disconnect
                remove_dead $old $keep
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
        place_at $buffer {*}[centre $scan_out]
    }

    # Read a level's chain table: one dict a chain
    proc read_table {path} {
        set stream [open $path]
        set lines [split [string trim [read $stream]] \n]
        close $stream
        set header [split [lindex $lines 0] ,]
        if {[lsearch $header length] < 0 || [lsearch $header chain] < 0 || [lsearch $header clock] < 0} {
            error "scan stitch: $path has no chain table header"
        }
        set rows {}
        foreach line [lrange $lines 1 end] {
            set fields [split $line ,]
            if {[llength $fields] != [llength $header]} {
                error "scan stitch: $path: unreadable line '$line'"
            }
            set row {}
            foreach name $header value $fields {
                dict set row $name $value
            }
            lappend rows $row
        }
        if {![llength $rows]} {
            error "scan stitch: $path holds no chains"
        }
        return $rows
    }

    # Find the port that a net reaches through buffers and inverter pairs
    # Timing-driven placement may already have buffered the port.
    proc port_behind {net} {
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                return $bterm
            }
            set loads [loads_of $net]
            if {[llength $loads] != 1} {
                return NULL
            }
            set load [[lindex $loads 0] getInst]
            if {![is_buffer $load] && ![is_buffer $load is_inverter]} {
                return NULL
            }
            set net [output_net [[lindex $loads 0] getInst]]
        }
        return NULL
    }

    # Find the chains of hardened blocks, each with its scan output pin and port
    # A block's table names its chains; the blocks are the instances with those pins.
    proc block_joins {table scan_out_port} {
        variable block
        set joins {}
        set rows [read_table $table]
        foreach inst [$block getInsts] {
            foreach row $rows {
                set pin [$inst findITerm "$scan_out_port\[[dict get $row chain]\]"]
                if {$pin eq "NULL"} break
                set clock_pin [$inst findITerm [dict get $row clock]]
                if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                    error "scan stitch: [$inst getName] has no clock [dict get $row clock]"
                }
                set port [port_behind [$pin getNet]]
                if {$port eq "NULL" || ![regexp "^$scan_out_port\\\[(\\d+)\\\]\$" [$port getName] -> index]} {
                    error "scan stitch: [$inst getName] [[$pin getMTerm] getName] reaches no scan output port"
                }
                lappend joins [dict create index $index inst $inst pin $pin port $port \
                    clock [clock_root [$clock_pin getNet]] block_chain [dict get $row chain] \
                    block_length [dict get $row length]]
            }
        }
        if {![llength $joins]} {
            error "scan stitch: no instance has the chains of $table"
        }
        return $joins
    }

    # Share a clock's flops between the block chains on it and its own chains
    # Every chain gets the same length where it can. Each block takes the flops
    # nearest its scan output pins, and its chains split them from south to
    # north in the order of their pins.
    proc share_flops {flops joins own} {
        set total [llength $flops]
        foreach join $joins {
            incr total [dict get $join block_length]
        }
        set target [expr {int(ceil(double($total) / ($own + [llength $joins])))}]
        set wanted {}
        set anchors {}
        foreach join $joins {
            set need [expr {max(0, $target - [dict get $join block_length])}]
            dict set wanted [dict get $join index] $need
            set inst [dict get $join inst]
            lassign [centre [dict get $join pin]] x y
            dict lappend anchors $inst [list $x $y $need]
        }
        set needed [tcl::mathop::+ 0 {*}[dict values $wanted]]
        if {$needed > [llength $flops] - $own} {
            error "scan stitch: the block chains want $needed of [llength $flops] flops"
        }
        puts "scan stitch: [llength $flops] flops and [llength $joins] block chains on [expr {$own + [llength $joins]}] chains, $target a chain"

        # Take the nearest flops for each block, closest pairs first
        set pairs {}
        set room {}
        dict for {inst points} $anchors {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
            dict set room $inst [tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]]
            foreach flop $flops {
                lassign [centre $flop] fx fy
                lappend pairs [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop $inst]
            }
        }
        set taken {}
        set members {}
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair - flop inst
            if {[dict exists $taken $flop] || [dict get $room $inst] == 0} continue
            dict set taken $flop 1
            dict incr room $inst -1
            dict lappend members $inst $flop
        }

        # Split each block's flops between its chains by height
        set shares {}
        foreach inst [dict keys $anchors] {
            set chains [lsort -integer -index 1 [lmap join $joins {
                expr {[dict get $join inst] eq $inst ? [list $join [lindex [centre [dict get $join pin]] 1]] : [continue]}
            }]]
            set mine [expr {[dict exists $members $inst] ? [dict get $members $inst] : {}}]
            set mine [lmap entry [lsort -integer -index 1 [lmap flop $mine { list $flop [lindex [centre $flop] 1] }]] { lindex $entry 0 }]
            set start 0
            foreach entry $chains {
                set join [lindex $entry 0]
                set need [dict get $wanted [dict get $join index]]
                dict set shares [dict get $join index] [lrange $mine $start [expr {$start + $need - 1}]]
                incr start $need
            }
        }
        set rest [lmap flop $flops { expr {[dict exists $taken $flop] ? [continue] : $flop} }]
        list $shares $rest
    }

    # Write the chain table of the level
    proc write_table {path rows} {
        set stream [open $path w]
        puts $stream "chain,clock,block,block_chain,block_length,own_length,length,first,last"
        foreach row [lsort -integer -index 0 $rows] {
            puts $stream [join $row ,]
        }
        close $stream
        puts "scan stitch: chain table in $path"
    }

    proc stitch_all {} {
        variable block
        variable buffer_master
        variable enable_fanout
        variable core
        variable falling

        # Settings
        # SCAN_CHAINS lists clock:count pairs, numbered on from SCAN_FIRST_CHAIN
        # (clk_sample:2 gives chains 0 and 1, both on clk_sample).
        set scan_chains [setting SCAN_CHAINS "clk_sample:1"]
        set first_chain [setting SCAN_FIRST_CHAIN 0]
        set scan_in_port [setting SCAN_IN scan_in]
        set scan_out_port [setting SCAN_OUT scan_out]
        set scan_enable [setting SCAN_ENABLE scan_en]
        set enable_fanout [setting SCAN_ENABLE_FANOUT 24]
        set block [ord::get_db_block]
        set core [$block getCoreArea]
        set buffer_master [[ord::get_db] findMaster [setting SCAN_BUFFER sky130_fd_sc_hd__buf_4]]
        if {$buffer_master eq "NULL"} {
            error "scan stitch: no cell [setting SCAN_BUFFER sky130_fd_sc_hd__buf_4]"
        }

        # Group the scan flops by clock
        set groups {}
        set falling {}
        foreach inst [$block getInsts] {
            if {[$inst findITerm SCD] eq "NULL"} continue
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$inst findITerm CLK_N]
                dict set falling $inst 1
            }
            set root [clock_root [$clock_pin getNet]]
            dict lappend groups $root $inst
        }
        dict for {root flops} $groups {
            puts "scan stitch: [llength $flops] flops on clock '$root'"
        }

        # Find the chains of the hardened blocks
        set joins {}
        set block_table [setting SCAN_BLOCK_TABLE ""]
        if {$block_table ne ""} {
            set joins [block_joins $block_table $scan_out_port]
        }
        set table {}

        # Stitch each clock's chains
        set chain $first_chain
        foreach entry $scan_chains {
            lassign [split $entry :] clock count
            if {![dict exists $groups $clock]} {
                error "scan stitch: no flops on clock $clock"
            }
            set flops [lsort -integer -index 1 [lmap inst [dict get $groups $clock] { list $inst [lindex [centre $inst] 1] }]]
            set flops [lmap entry $flops { lindex $entry 0 }]
            dict unset groups $clock

            # Lengthen the block chains on this clock with flops near their pins
            set clock_joins [lmap join $joins { expr {[dict get $join clock] eq $clock ? $join : [continue]} }]
            if {[llength $clock_joins]} {
                lassign [share_flops $flops $clock_joins $count] shares flops
                foreach join $clock_joins {
                    set index [dict get $join index]
                    set members [dict get $shares $index]
                    set pin [dict get $join pin]
                    set inst [dict get $join inst]
                    set scan_out [dict get $join port]
                    set row [list $index $clock [$inst getName] [dict get $join block_chain] [dict get $join block_length] [llength $members]]
                    if {![llength $members]} {
                        lappend table [concat $row [list [dict get $join block_length] {} {}]]
                        continue
                    }

                    # Free the port from the block's pin, keeping the pin's net
                    set pin_net [$pin getNet]
                    if {$pin_net eq [$scan_out getNet]} {
                        $pin disconnect
                        set pin_net [odb::dbNet_create $block "[$inst getName]_scan_out_[dict get $join block_chain]"]
                        $pin connect $pin_net
                    }

                    # Run the chain on from the pin through the nearest flops
                    set order [chain_order $index $members {*}[centre $pin]]
                    set last_net [connect_chain $pin_net $order]
                    drive_scan_output $index $scan_out $last_net $pin_net
                    set length [expr {[dict get $join block_length] + [llength $order]}]
                    lappend table [concat $row [list $length [[lindex $order 0] getName] [[lindex $order end] getName]]]
                    puts "scan stitch: chain $index has [dict get $join block_length] flops in [$inst getName] and [llength $order] of its own, ends on [[lindex $order end] getName]"
                }
            }

            # Pair south-to-north slices with ports in the same order
            set ports {}
            for {set index $chain} {$index < $chain + $count} {incr index} {
                set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
                set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
                if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
                    error "scan stitch: no ports for chain $index"
                }
                lappend ports [list $index [lindex [centre $scan_in] 1] $scan_in $scan_out]
            }
            set ports [lsort -integer -index 1 $ports]
            set size [expr {double([llength $flops]) / $count}]
            for {set slice 0} {$slice < $count} {incr slice} {
                lassign [lindex $ports $slice] index - scan_in scan_out
                set members [lrange $flops [expr {int(round($slice * $size))}] [expr {int(round(($slice + 1) * $size)) - 1}]]

                # Order the flops by location from the scan input
                set order [chain_order $index $members {*}[centre $scan_in]]

                # Connect scan data through the chain, and drive the scan output
                set last_net [connect_chain [past_port_buffer [$scan_in getNet]] $order]
                drive_scan_output $index $scan_out $last_net
                lappend table [list $index $clock {} {} 0 [llength $order] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
                puts "scan stitch: chain $index has [llength $order] flops, ends on [[lindex $order end] getName]"
            }
            incr chain $count
        }
        set unused [lmap join $joins { expr {[lsearch -exact [lmap row $table { lindex $row 0 }] [dict get $join index]] < 0 ? [dict get $join index] : [continue]} }]
        if {[llength $unused]} {
            error "scan stitch: block chains [join $unused {, }] are on no clock of SCAN_CHAINS"
        }
        write_table [setting SCAN_TABLE $::env(RESULTS_DIR)/3_scan_chains.csv] $table
        if {[dict size $groups]} {
            error "scan stitch: no chain for clocks [join [dict keys $groups] {, }]"
        }

        # Build the scan enable tree anew by location
        set enable_net [past_port_buffer [[$block findBTerm $scan_enable] getNet]]
        flatten_buffers $enable_net
        puts "scan stitch: [llength [loads_of $enable_net]] loads on the scan enable"
        buffer_level [$enable_net getName] [loads_of $enable_net] 1

        # Connect the new cells' supplies
        global_connect
    }
}

::scan_stitch::stitch_all
