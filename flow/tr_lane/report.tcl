# Lane stage reports

# Extract the routed wires, keep them as SPEF and time with them
proc load_extracted {file} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $file
    read_spef $file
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

# Check the routed layout against the rules and count the markers
proc count_drc {file} {
    drt::check_drc -output_file $file
    set source [open $file]
    set count [regexp -all -line {^\s*violation type} [read $source]]
    close $source
    return $count
}

# Read the early and late arrival of a rising edge at a pin in one scene
proc rise_arrival {pin scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising arrival at $pin in $scene"
    }
    return [list $early $late]
}

# Sum up the registers' clock arrivals of one clock in one scene, midway between early and
# late, leaving out the registers whose names match a pattern
proc clock_arrivals {clock scene {skip ""}} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        if {$skip ne "" && [string match $skip [get_full_name $cell]]} continue
        lassign [rise_arrival [get_full_name $pin] $scene] early late
        lappend times [expr {($early + $late) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Pull the worst slack out of an endpoint report
proc worst_of {text} {
    set slacks [lmap {line slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
    if {![llength $slacks]} {
        return "none"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Find the worst slack of one side in one scene, over all path groups
proc worst_slack {side scene} {
    sta::with_output_to_variable text {
        report_checks -path_delay $side -corner $scene -format end -group_path_count 1
    }
    return [worst_of $text]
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

    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr count
        }
    }
    sta::with_output_to_variable area { report_design_area }
    lappend lines "cells: $count logic cells, [string trim $area]"

    foreach {clock skip label} [list lane_clk "" lane_clk lane_clk $capture_registers "lane_clk beside the capture row" core_clk "" core_clk] {
        foreach scene $timing_corners {
            lassign [clock_arrivals $clock $scene $skip] sinks mean low high
            lappend lines [format "clock %s %s: %d registers, mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps" \
                $label $scene $sinks $mean $low $high [expr {$high - $low}]]
        }
    }
    lappend lines {*}[report_capture $reports/capture.txt] {*}$notes

    set file [open $reports/summary.txt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}
