# Picture of a level's layout

# Read the kit and the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# Save the whole die without the grid and the fill cells, which hide the routing
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
