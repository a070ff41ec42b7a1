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

# Read the cells of a corner, all three threshold flavours, and the SRAMs
proc read_corner_libraries {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
}

# Write setup and hold figures with any further rows, and the worst paths
proc write_summary {out mode corner rows} {
    set summary [open $out/summary.tsv w]
    puts $summary "mode\t$mode"
    puts $summary "corner\t$corner"
    foreach {key value} $rows {
        puts $summary "$key\t$value"
    }
    puts $summary "setup_wns_ps\t[figure {report_worst_slack -max}]"
    puts $summary "setup_tns_ps\t[figure {report_tns -max}]"
    puts $summary "hold_wns_ps\t[figure {report_worst_slack -min}]"
    puts $summary "hold_tns_ps\t[figure {report_tns -min}]"
    close $summary
    puts "Writing the worst paths"
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
}

# Take the mode, corner and report folder of this session, and read its cells
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out
read_corner_libraries $corner
