# Scan hops and the hold cells on them

# Read the layout
read_db $::env(SCAN_HOPS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc leaf_of {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return ""
    }
    [$pin getNet] getName
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}

# Walk back from each scan input through single-input cells to the register before it
# Hold repair names its cells hold*, so those on the way are the hop's hold cells.
array set hops {same 0 other 0}
array set holds {same 0 other 0}
set scan_hold_area 0.0
set counted [dict create]
foreach inst [$block getInsts] {
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin eq "NULL"} continue
    set net [$scan_pin getNet]
    set source ""
    set on_path {}
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[$driver findITerm CLK] ne "NULL"} {
            set source $driver
            break
        }
        if {[string match hold* [$driver getName]]} {
            lappend on_path $driver
        }
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    if {$source eq ""} continue
    set kind [expr {[leaf_of $source] eq [leaf_of $inst] ? "same" : "other"}]
    incr hops($kind)
    incr holds($kind) [llength $on_path]
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    regsub {\[\d+\]$} $unit {} unit
    foreach cell $on_path {
        if {![dict exists $counted $cell]} {
            dict set counted $cell 1
            set scan_hold_area [expr {$scan_hold_area + [area_of $cell]}]
            dict incr by_unit $unit
        }
    }
}

# Count every hold cell and the cell area
set all_holds 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {[string match hold* [$inst getName]]} {
        incr all_holds
    }
}
if {$hops(same) + $hops(other) == 0} {
    error "scan_hops: no scan hop found"
}
puts [format "scan_hops: %d hops within one clock leaf, with %d hold cells" $hops(same) $holds(same)]
puts [format "scan_hops: %d hops between two leaves, with %d hold cells" $hops(other) $holds(other)]
puts [format "scan_hops: %d hold cells on scan paths, %.1f um2; %d hold cells in all" [dict size $counted] $scan_hold_area $all_holds]
if {[info exists by_unit]} {
    dict for {unit count} $by_unit {
        puts "scan_hops: $count on scan paths into $unit"
    }
}
puts [format "scan_hops: standard-cell area %.1f um2" $cell_area]
