# Partition global route settings

# Keep a site free beside each tie cell
source $::env(FLOW_COMMON)/tie_padding.tcl

# Put diodes at every input pin
# The top's wire to an input ends on this pin and reaches the partition's
# gates through it, and the top sees only the abstract. Diodes beside each
# pin, joined to it below met3, give every input its own diffusion area in
# the abstract, so the top's router and the sign-off antenna check both count
# it. With one diode, the top's long met4 run to one cfg_valid pin broke the
# met4 side-area ratio by 3% (3,943 against 3,843), so each input takes
# INPUT_DIODES of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_width [$diode_master getWidth]
set core [$block getCoreArea]
set die [$block getDieArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue

    # Find the pin's edge and height
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$pin_x - [$die xMin] < [$die xMax] - $pin_x} {
        set diode_x [$core xMin]
    } else {
        set diode_x [expr {[$core xMax] - $diode_width}]
    }
    set diode_x [expr {[$core xMin] + ($diode_x - [$core xMin]) / $site_width * $site_width}]
    set row [expr {max(0, ($pin_y - [$core yMin]) / $row_height)}]
    set diode_y [expr {[$core yMin] + $row * $row_height}]

    # Place the diodes and join them to the pin's net
    for {set index 0} {$index < $::env(INPUT_DIODES)} {incr index} {
        set name "[regsub -all {[\[\]]} [$bterm getName] _]input_diode$index"
        set diode [odb::dbInst_create $block $diode_master $name]
        [$diode findITerm DIODE] connect $net
        $diode setLocation $diode_x $diode_y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
global_connect
puts "pre_global_route: $diodes input diodes placed at the pins"

# Legalize them beside the pins
detailed_placement
check_placement -verbose

# Make the spare cells
source $::env(SPARE_SCRIPT)
