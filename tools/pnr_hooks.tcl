# Place-and-route hooks

# Bound the skew that the tree builder may spend on timing, which laypnr does unless told
proc clock_tree_options {} {
    return [list -max_skew $::clock_max_skew]
}

# Keep the repairs from buffering nets into and over the lanes and SRAMs against crosstalk,
# which no limit of the design asks for. On the top's global routes it added about 17,000
# load_slew buffers (RSZ-9972 counted 19,891 such nets).
proc repair_settings {} {
    set_signoff_parts -noise_cures 0
}

# Pad only the ends that miss the hold margin on the global routes. By default the repair also
# keeps slack in hand at ends that meet it, which took about 5,500 hold buffers for one end
# that missed. What detailed routing takes back is repaired on the routed database.
proc route_hold_options {} {
    return {-hold_missed_only}
}
