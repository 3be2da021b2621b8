# Top tap cells

# Cut the rows under the hard placement blockages
# No cell may stand in a channel mouth, and a tap there would sit under the
# blockage, so the rows end at its edges and get their taps beside it.
set block [ord::get_db_block]
set cut 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] ||
            [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set origin_x [$row_box xMin]
        set origin_y [$row_box yMin]
        set end_x [$row_box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {([$box xMin] - $origin_x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_x [expr {$origin_x + int(ceil(double([$box xMax] - $origin_x) / $site_width)) * $site_width}]
        set east_sites [expr {($end_x - $east_x) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
        }
        incr cut
    }
}
puts "tapcell: $cut rows cut at placement blockages"

# Cut the rows around each macro by its halo
# Rows in the halo would hold taps under the macros' keep-out, and rows under
# 14 um beside a macro would get none.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y
