# Place-and-route hooks

# Bound the skew that the tree builder may spend on timing, which laypnr does unless told
proc clock_tree_options {} {
    return [list -max_skew $::clock_max_skew]
}
