# Timing session procedures

# Read a figure from the end of a report
proc figure {command} {
    sta::with_output_to_variable text [list {*}$command -digits 3]
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        error "cannot read a figure from '$command': $text"
    }
    return $value
}

# Write the worst setup and hold slack at every endpoint outside the blocks, and through
# each input pin of the blocks, taken at the first cells inside. Flat, a block's inputs are
# no endpoints, so this gives the figure that the block's model checks at its pins.
proc write_endpoint_slacks {path blocks} {
    set file [open $path w]
    puts $file "point\tsetup_ps\thold_ps"
    set count 0
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        if {[lsearch -exact $blocks [lindex [split $name /] 0]] >= 0} continue
        puts $file [join [list $name [get_property $pin slack_max] [get_property $pin slack_min]] \t]
        incr count
    }
    foreach block $blocks {
        foreach pin [get_pins $block/*] {
            if {[get_property $pin direction] ne "input"} continue
            set name [get_full_name $pin]
            set setup {}
            set hold {}
            foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
                if {[get_property $load is_hierarchical]} continue
                lappend setup [get_property $load slack_max]
                lappend hold [get_property $load slack_min]
            }
            if {![llength $setup]} continue
            puts $file [join [list $name [least $setup] [least $hold]] \t]
            incr count
        }
    }
    close $file
    puts "Wrote the slack at $count endpoints and block pins to $path"
}

proc least {values} {
    set finite [lsearch -all -inline -not -exact $values INF]
    if {![llength $finite]} {
        return INF
    }
    tcl::mathfunc::min {*}$finite
}
