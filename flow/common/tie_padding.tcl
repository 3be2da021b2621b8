# Tie cell padding

# Keep a site free beside each tie cell
# A tie cell that abuts some neighbours breaks the kit's npc.2 rule.
foreach master $::env(TIE_PADDING_CELLS) {
    set_placement_padding -masters $master -left 1 -right 1
}
