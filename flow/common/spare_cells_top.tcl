# Spare cells

# Settings
# SPARE_RADIUS is the planning radius, below the spread target, because the
# cells that later steps add and legalization both move the measure.
set spare_radius $::env(SPARE_RADIUS)
set spare_share $::env(SPARE_SHARE)
set spare_keepouts [expr {[info exists ::env(SPARE_KEEPOUT)] ? $::env(SPARE_KEEPOUT) : {}}]
set spare_channel_masters [expr {[info exists ::env(SPARE_CHANNEL_MASTERS)] ? $::env(SPARE_CHANNEL_MASTERS) : {}}]
set spare_margin 10.0
set library sky130_fd_sc_hd__
set cluster_kinds {
    tie conb_1
    inv inv_2
    buf buf_8
    nand2_0 nand2_2
    nand2_1 nand2_2
    nor2_0 nor2_2
    nor2_1 nor2_2
    a21oi a21oi_2
    o21ai o21ai_2
    mux2 mux2_2
    flop sdfrtp_1
}
set extra_kinds {nand2 nand2_2 nor2 nor2_2 inv inv_2 a21oi a21oi_2 o21ai o21ai_2}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: the block already holds [$inst getName]"
    }
}

# Collect the level's own logic cells
set cell_x {}
set cell_y {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend cell_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend cell_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set logic_count [llength $cell_x]
if {$logic_count == 0} {
    error "spares: no placed logic cells"
}

# Add the pins as places to cover
# The port buffers, diodes and repair buffers that later steps put beside
# the pins need a cluster too.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend cell_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend cell_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}
set cell_count [llength $cell_x]
puts [format "spares: %d logic cells and %d pins to cover, planning radius %.1f um" \
    $logic_count [expr {$cell_count - $logic_count}] $spare_radius]

# Collect the areas where no spare may stand
# These are blockages, macros with their halo, the configured keep-outs, the
# outside of the core, and the channels between macros of the named masters. A channel's area runs on
# to the core's west edge and is widened by a cluster's size, so that no
# cluster beside it spills into it when legalized.
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}] \
    core_x1 core_y1 core_x2 core_y2
set forbidden {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend forbidden [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
}
set channel_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}] x1 y1 x2 y2
    lappend forbidden [list [expr {$x1 - $spare_margin}] [expr {$y1 - $spare_margin}] \
        [expr {$x2 + $spare_margin}] [expr {$y2 + $spare_margin}]]
    if {[$master getName] in $spare_channel_masters} {
        lappend channel_macros [list $x1 $y1 $x2 $y2]
    }
}
foreach first $channel_macros {
    lassign $first ax1 ay1 ax2 ay2
    set above {}
    foreach second $channel_macros {
        lassign $second bx1 by1 bx2 by2
        if {$by1 < $ay2 || $bx2 <= $ax1 || $bx1 >= $ax2} continue
        if {$above eq "" || $by1 < [lindex $above 1]} {
            set above $second
        }
    }
    if {$above eq ""} continue
    lassign $above bx1 by1 bx2 by2
    lappend forbidden [list $core_x1 [expr {$ay2 - 2 * $spare_margin}] \
        [expr {min($ax2, $bx2) + 2 * $spare_margin}] [expr {$by1 + 2 * $spare_margin}]]
}
foreach box [list [list -1e6 -1e6 $core_x1 1e6] [list $core_x2 -1e6 1e6 1e6] \
        [list -1e6 -1e6 1e6 $core_y1] [list -1e6 $core_y2 1e6 1e6]] {
    lappend forbidden $box
}
foreach {x1 y1 x2 y2} $spare_keepouts {
    lappend forbidden [list [expr {$x1 - $spare_margin}] [expr {$y1 - $spare_margin}] \
        [expr {$x2 + $spare_margin}] [expr {$y2 + $spare_margin}]]
}
puts "spares: [llength $forbidden] areas barred to spares"

proc spare_allowed {x y forbidden} {
    foreach box $forbidden {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 0
        }
    }
    return 1
}

# Add the free rows as places to cover
# Repair and antenna steps later put buffers where no cell stands yet, so
# every allowed point of the rows on a 40 um grid is covered as well.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set line [expr {int(floor(([$box yMin] / $dbu - $core_y1) / $row_height + 0.5))}]
    dict lappend segments $line [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
}
set grid_points 0
for {set y [expr {$core_y1 + 20.0}]} {$y < $core_y2} {set y [expr {$y + 40.0}]} {
    set line [expr {int(floor(($y - $core_y1) / $row_height))}]
    if {![dict exists $segments $line]} continue
    for {set x [expr {$core_x1 + 20.0}]} {$x < $core_x2} {set x [expr {$x + 40.0}]} {
        foreach segment [dict get $segments $line] {
            lassign $segment x1 x2
            if {$x >= $x1 && $x <= $x2 && [spare_allowed $x $y $forbidden]} {
                lappend cell_x $x
                lappend cell_y $y
                incr grid_points
                break
            }
        }
    }
}
set cell_count [llength $cell_x]
puts "spares: $grid_points free row points to cover"

# Choose cluster centres by greedy cover
# Each round takes the cell or pin farthest from every centre chosen so far,
# and puts a centre within the radius of it where it reaches the most places
# that have none yet.
set distance [lrepeat $cell_count 1e12]
set origin_x $core_x1
set origin_y $core_y1
set far 0
set best 1e12
for {set index 0} {$index < $cell_count} {incr index} {
    set value [expr {hypot([lindex $cell_x $index] - $origin_x, [lindex $cell_y $index] - $origin_y)}]
    if {$value < $best} {
        set best $value
        set far $index
    }
}
set centres {}
set uncoverable 0
while 1 {
    set fx [lindex $cell_x $far]
    set fy [lindex $cell_y $far]

    # Take the allowed point near the far cell that reaches most uncovered cells
    set nearby {}
    for {set index 0} {$index < $cell_count} {incr index} {
        if {[lindex $distance $index] <= $spare_radius} continue
        set x [lindex $cell_x $index]
        set y [lindex $cell_y $index]
        if {abs($x - $fx) <= 2 * $spare_radius && abs($y - $fy) <= 2 * $spare_radius} {
            lappend nearby $x $y
        }
    }
    set cx $fx
    set cy $fy
    set best_count -1
    foreach share {0.0 0.3 0.6 0.85} {
        for {set turn 0} {$turn < 16} {incr turn} {
            set angle [expr {$turn * 3.14159265 / 8}]
            set x [expr {$fx + $share * $spare_radius * cos($angle)}]
            set y [expr {$fy + $share * $spare_radius * sin($angle)}]
            if {$x < $core_x1 || $x > $core_x2 || $y < $core_y1 || $y > $core_y2} continue
            if {![spare_allowed $x $y $forbidden]} continue
            set count 0
            foreach {nx ny} $nearby {
                if {hypot($nx - $x, $ny - $y) <= $spare_radius} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best_count $count
                set cx $x
                set cy $y
            }
            if {$share == 0.0} break
        }
    }

    # Fall back to the nearest allowed point
    # The search runs outward from the mean, then from the far cell itself.
    if {![spare_allowed $cx $cy $forbidden]} {
        set found 0
        foreach {sx sy} [list $cx $cy $fx $fy] {
            for {set step 5.0} {$step <= $spare_radius && !$found} {set step [expr {$step + 5.0}]} {
                for {set turn 0} {$turn < 32} {incr turn} {
                    set angle [expr {$turn * 3.14159265 / 16}]
                    set x [expr {$sx + $step * cos($angle)}]
                    set y [expr {$sy + $step * sin($angle)}]
                    if {$x < $core_x1 || $x > $core_x2 || $y < $core_y1 || $y > $core_y2} continue
                    if {[spare_allowed $x $y $forbidden] && hypot($x - $fx, $y - $fy) <= $spare_radius} {
                        set cx $x
                        set cy $y
                        set found 1
                        break
                    }
                }
            }
            if {$found} break
        }
    }

    # Skip a cell that no allowed centre reaches
    if {![spare_allowed $cx $cy $forbidden] || hypot($cx - $fx, $cy - $fy) > $spare_radius} {
        puts [format "spares: warning, no allowed centre within the radius of %.1f %.1f" $fx $fy]
        lset distance $far -1.0
        incr uncoverable
    } else {
        lappend centres [list $cx $cy]
    }

    # Update the distances and find the next farthest cell
    if {![llength $centres]} {
        set cx 1e9
        set cy 1e9
    }
    set far -1
    set worst -1.0
    for {set index 0} {$index < $cell_count} {incr index} {
        set value [lindex $distance $index]
        if {$value < 0} continue
        set value [expr {min($value, hypot([lindex $cell_x $index] - $cx, [lindex $cell_y $index] - $cy))}]
        lset distance $index $value
        if {$value > $worst} {
            set worst $value
            set far $index
        }
    }
    if {$worst <= $spare_radius} break
}
puts [format "spares: %d clusters, farthest logic cell %.1f um from one, %d cells out of reach" \
    [llength $centres] $worst $uncoverable]

# Drop centres that no cell needs
# Greedy cover places more centres than it needs in long, narrow channels. A
# centre goes, latest first, when every cell in its reach has another.
set reach [lrepeat $cell_count 0]
set members [lrepeat [llength $centres] {}]
for {set index 0} {$index < $cell_count} {incr index} {
    set x [lindex $cell_x $index]
    set y [lindex $cell_y $index]
    set centre 0
    foreach point $centres {
        lassign $point px py
        if {hypot($x - $px, $y - $py) <= $spare_radius} {
            lset reach $index [expr {[lindex $reach $index] + 1}]
            lset members $centre [concat [lindex $members $centre] $index]
        }
        incr centre
    }
}
set kept {}
for {set centre [expr {[llength $centres] - 1}]} {$centre >= 0} {incr centre -1} {
    set needed 0
    foreach index [lindex $members $centre] {
        if {[lindex $reach $index] <= 1} {
            set needed 1
            break
        }
    }
    if {$needed} {
        set kept [linsert $kept 0 [lindex $centres $centre]]
    } else {
        foreach index [lindex $members $centre] {
            lset reach $index [expr {[lindex $reach $index] - 1}]
        }
    }
}
puts "spares: [llength $kept] of [llength $centres] clusters needed"
set centres $kept

# Size the clusters
# The share counts the logic cells of this step, and later steps add more.
set cluster_cells [expr {[llength $cluster_kinds] / 2}]
set wanted [expr {int(ceil($cell_count * $spare_share / 100.0))}]
set extra [expr {max(0, int(ceil(double($wanted) / [llength $centres])) - $cluster_cells)}]
puts "spares: $cluster_cells cells a cluster and $extra more, for at least $wanted in all"

# Map the free sites of every row
# Spares go into gaps between the placed cells, with a free site on each
# side, so that no placed cell moves and the level's own placement stays as
# it was.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / $dbu}]
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set line [expr {int(floor(([$box yMin] / $dbu - $core_y1) / $row_height + 0.5))}]
    dict lappend rows_at $line [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set first [expr {int(floor(([$box yMin] / $dbu - $core_y1) / $row_height + 0.5))}]
    set last [expr {int(floor(([$box yMax] / $dbu - $core_y1) / $row_height + 0.5)) - 1}]
    for {set line $first} {$line <= $last} {incr line} {
        dict lappend taken $line [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    }
}

proc overlaps_any {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

# Find the free place nearest a point for a cell of a width
# Rows are searched outward from the point, up to 20 rows and the reach
# each way; the place keeps one free site to each side of its neighbours
# and of the forbidden areas. A tie keeps two, since the padding of two tie
# cells may not share a site.
# A cell that finds no place within 60 um tries again within 150 um, and a
# gate within 300 um. In the narrow rows of the west strip the flop may find
# none, and that cluster goes without it.
proc find_gap {cx cy width reach} {
    upvar rows_at rows_at taken taken forbidden forbidden
    upvar core_y1 core_y1 row_height row_height site_width site_width
    set centre_line [expr {int(floor(($cy - $core_y1) / $row_height))}]
    set best {}
    set best_cost 1e12
    for {set step 0} {$step <= 40} {incr step} {
        set line [expr {$centre_line + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
        set dy [expr {abs($line - $centre_line) * $row_height}]
        if {$dy >= $best_cost || ![dict exists $rows_at $line]} continue
        set y [expr {$core_y1 + $line * $row_height}]
        set used [expr {[dict exists $taken $line] ? [dict get $taken $line] : {}}]
        foreach segment [dict get $rows_at $line] {
            lassign $segment row_x1 row_x2 orient
            set low_end [expr {max($row_x1, $cx - $reach - $width)}]
            set high_end [expr {min($row_x2, $cx + $reach + $width)}]
            if {$high_end - $low_end < $width} continue

            # Collect the cells in reach, with the window's inner edges as cells
            set near {}
            foreach interval $used {
                lassign $interval used_x1 used_x2
                if {$used_x2 > $low_end - $site_width && $used_x1 < $high_end + $site_width} {
                    lappend near $interval
                }
            }
            if {$low_end > $row_x1} {
                lappend near [list $low_end $low_end]
            }
            lappend near [list $high_end $high_end]
            set near [lsort -real -index 0 $near]

            # Walk the gaps between them
            set free_x1 $row_x1
            set padded 0
            foreach interval $near {
                lassign $interval used_x1 used_x2
                set low [expr {$free_x1 + ($padded ? $site_width : 0.0)}]
                set high [expr {$used_x1 - ($used_x1 < $row_x2 ? $site_width : 0.0) - $width}]
                if {$high >= $low} {
                    set x [expr {min(max($cx - $width / 2.0, $low), $high)}]
                    set x [expr {$row_x1 + ceil(($x - $row_x1) / $site_width - 1e-6) * $site_width}]
                    set cost [expr {abs($x + $width / 2.0 - $cx) + $dy}]
                    if {$x <= $high + 1e-6 && abs($x + $width / 2.0 - $cx) <= $reach && $cost < $best_cost \
                            && ![overlaps_any [expr {$x - $site_width}] $y [expr {$x + $width + $site_width}] [expr {$y + $row_height}] $forbidden]} {
                        set best_cost $cost
                        set best [list $line $x $y $orient]
                    }
                }
                if {$used_x2 > $free_x1} {
                    set free_x1 $used_x2
                    set padded 1
                }
            }
        }
    }
    return $best
}

# Create, tie and place each cluster
# Every input goes to the cluster's tie-low net, every output stays open, and
# every spare is kept from repair.
set made 0
set cluster 0
foreach centre $centres {
    lassign $centre cx cy
    set prefix [format "spare_c%02d" $cluster]
    puts [format "spares: cluster %s at %.1f %.1f" $prefix $cx $cy]
    set kinds $cluster_kinds
    for {set index 0} {$index < $extra} {incr index} {
        set pair [expr {$index % ([llength $extra_kinds] / 2)}]
        lappend kinds "[lindex $extra_kinds [expr {2 * $pair}]]_[expr {$index / ([llength $extra_kinds] / 2) + 2}]" \
            [lindex $extra_kinds [expr {2 * $pair + 1}]]
    }
    set net [odb::dbNet_create $block ${prefix}_low]
    $net setSigType SIGNAL

    foreach {kind cell} $kinds {
        set master [$db findMaster $library$cell]
        if {$master eq "NULL"} {
            error "spares: no master $library$cell"
        }
        # Give a tie a second free site each side, for its own padding and a neighbour's
        set margin [expr {[string match *conb* $cell] ? $site_width : 0.0}]
        set width [expr {[$master getWidth] / $dbu + 2 * $margin}]
        set place [find_gap $cx $cy $width 60.0]
        if {![llength $place]} {
            set place [find_gap $cx $cy $width 150.0]
        }
        if {![llength $place] && $kind ne "flop"} {
            set place [find_gap $cx $cy $width 300.0]
        }
        if {![llength $place] && $kind eq "flop"} {
            puts [format "spares: no free place for %s_flop near %.1f %.1f, so the cluster goes without" $prefix $cx $cy]
            continue
        }
        if {![llength $place]} {
            error [format "spares: no free place for %s_%s near %.1f %.1f" $prefix $kind $cx $cy]
        }
        lassign $place line x y orient
        set x [expr {$x + $margin}]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        dict lappend taken $line [list [expr {$x - $margin}] [expr {$x - $margin + $width}]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set iterm [$inst findITerm [$mterm getName]]
            if {$kind eq "tie"} {
                if {[$mterm getName] eq "LO"} {
                    $iterm connect $net
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
        $inst setDoNotTouch 1
        incr made
    }
    $net setDoNotTouch 1
    incr cluster
}
global_connect
puts "spares: made $made cells in $cluster clusters"

# Check the placement and record the spares
# Fixed spares stay where they are made, and the legalization of repair
# places other cells around them. The table records each spare's master and place.
check_placement -verbose
set table [open $::env(RESULTS_DIR)/5_1_spares.csv w]
puts $table "cluster,name,master,x_um,y_um,orient"
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(c[0-9]+)_} $name -> cluster]} continue
    lassign [$inst getLocation] x y
    puts $table [format "%s,%s,%s,%.3f,%.3f,%s" $cluster $name [[$inst getMaster] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
    incr count
}
close $table
puts "spares: fixed and recorded $count spare cells in 5_1_spares.csv"
