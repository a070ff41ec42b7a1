# Lane stage procedures

# Open a saved stage at the slow and fast corners, timed through its clock trees
proc open_corners {stage} {
    global build_dir design timing_corners
    read_corner_libraries $timing_corners
    read_db $build_dir/$stage/$design.odb
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_layout_settings
}

# Run a global route and return its total overflow, from the congestion table that it prints
proc route_overflow {args} {
    sta::with_output_to_variable text { global_route -verbose {*}$args }
    puts $text
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
        error "the global route printed no congestion table"
    }
    return $overflow
}

# Sum up the registers' clock arrivals of one clock in one scene, midway between early and
# late, leaving out the registers whose names match a pattern
proc clock_arrivals {clock scene {skip ""}} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        if {$skip ne "" && [string match $skip [get_full_name $cell]]} continue
        lappend pins [get_full_name $pin]
    }
    return [arrival_spread $pins $scene]
}

# Tabulate the capture row: data minus clock arrival at each flop, both counted from
# their pins, and the slack of the window's two edges
proc report_capture {file} {
    global capture_registers timing_corners
    set clock_pin [get_full_name [get_ports lane_clk]]
    set out [open $file w]
    puts $out [format "%-32s %-6s %9s %9s %9s" register corner clock data data-clock]
    set summary {}
    foreach scene $timing_corners {
        lassign [rise_arrival $clock_pin $scene] clock_early clock_late
        set skews {}
        foreach cell [get_cells $capture_registers] {
            set name [get_full_name $cell]
            set port [get_fanin -to [get_pins $name/D] -flat -startpoints_only]
            lassign [rise_arrival [get_full_name $port] $scene] port_early port_late
            lassign [rise_arrival $name/D $scene] data_early data_late
            lassign [rise_arrival $name/CLK $scene] arrival_early arrival_late
            set clock [expr {($arrival_early + $arrival_late) / 2 - ($clock_early + $clock_late) / 2}]
            set data [expr {($data_early - $port_early + $data_late - $port_late) / 2}]
            lappend skews [expr {$data - $clock}]
            puts $out [format "%-32s %-6s %9.1f %9.1f %9.1f" $name $scene $clock $data [expr {$data - $clock}]]
        }
        set low [tcl::mathfunc::min {*}$skews]
        set high [tcl::mathfunc::max {*}$skews]
        sta::with_output_to_variable late {
            report_checks -from [get_ports {adc_data* lane_rst_n}] -corner $scene -path_delay max -format end
        }
        sta::with_output_to_variable early {
            report_checks -from [get_ports {adc_data* lane_rst_n}] -corner $scene -path_delay min -format end
        }
        lappend summary [format "capture %s: data minus clock %.1f to %.1f ps, spread %.1f ps, window slack %s ps (late edge, setup) and %s ps (early edge, hold)" \
            $scene $low $high [expr {$high - $low}] [worst_of $late] [worst_of $early]]
    }
    close $out
    return $summary
}

# Write the stage's figures: slack, cells, clock arrivals and the capture row
proc report_stage {stage {notes {}}} {
    global build_dir timing_corners capture_registers
    set reports $build_dir/$stage
    file mkdir $reports
    report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.txt
    foreach scene $timing_corners {
        report_checks -path_delay min -corner $scene -group_path_count 10 -format full_clock_expanded > $reports/hold_$scene.txt
    }

    set lines {}
    sta::with_output_to_variable total { report_tns -max }
    lappend lines "setup SS: worst slack [worst_slack max SS] ps, [string trim $total]"
    sta::with_output_to_variable total { report_tns -min }
    foreach scene $timing_corners {
        lappend lines "hold $scene: worst slack [worst_slack min $scene] ps"
    }
    lappend lines "hold over both corners: [string trim $total]"

    lappend lines [cell_summary]

    foreach {clock skip label} [list lane_clk "" lane_clk lane_clk $capture_registers "lane_clk beside the capture row" core_clk "" core_clk] {
        foreach scene $timing_corners {
            lassign [clock_arrivals $clock $scene $skip] sinks mean low high
            lappend lines [format "clock %s %s: %d registers, mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps" \
                $label $scene $sinks $mean $low $high [expr {$high - $low}]]
        }
    }
    lappend lines {*}[report_capture $reports/capture.txt] {*}$notes

    write_summary $lines $reports/summary.txt
}
