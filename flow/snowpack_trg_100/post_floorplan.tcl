# Top floorplan hook

# Swap in scan flops
source $::env(FLOW_COMMON)/scan_swap.tcl

# Read the constraints again
# The swap replaces each register by a new instance of the same name, which
# drops every exception that named the old one, the crossings' bounds among them.
read_sdc $::env(LEVEL_SDC)

# Keep the crossbar in the spine
# Timing-driven placement drew the crossbar's registers for the east banks
# out of the spine and into the read channel, just past its mouth blockage,
# where their wires to those banks crowded the channel's first gcells. An
# inclusive region over the spine holds the crossbar's cells there; other
# cells may still use the spine.
if {$::env(CROSSBAR_REGION)} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
    set spine_west ""
    set spine_east ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {[string match sky130_sram* [$master getName]]} {
            set left [$box xMin]
            set spine_east [expr {$spine_east eq "" ? $left : min($spine_east, $left)}]
        } else {
            set right [$box xMax]
            set spine_west [expr {$spine_west eq "" ? $right : max($spine_west, $right)}]
        }
    }
    set core [$block getCoreArea]
    set apron [expr {round(($halo_x + $::env(MOUTH_APRON)) * $dbu)}]
    set box [list [expr {$spine_west + round($halo_x * $dbu)}] [$core yMin] [expr {$spine_east - $apron}] [$core yMax]]
    set region [odb::dbRegion_create $block crossbar_spine]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region crossbar_cells]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match u_write_crossbar.* [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "post_floorplan: no crossbar cells"
    }
    puts [format "post_floorplan: crossbar_spine holds %d crossbar cells in x %.1f to %.1f" $members \
        [expr {[lindex $box 0] / $dbu}] [expr {[lindex $box 2] / $dbu}]]
}
