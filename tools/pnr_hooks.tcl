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

# Pad only the ends that miss the hold margin, on the global routes and on the routed database,
# at both levels. By default the repair also keeps slack in hand at ends that meet it, which
# took about 5,500 hold buffers for one end that missed on the top's global routes, and 402 in
# a lane for one end 1.4 ps short.
proc route_hold_options {} {
    return {-hold_missed_only}
}

# Estimate wires from the extraction rules, so that the tree and the repairs see the delays
# that the routed layout will have. With the platform's wire values alone the top's tree
# spread its registers' clock over 70 ps at SS where extraction gave 51, and the repairs
# bought back the difference with buffers.
proc estimate_settings {} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
}
