# Top stages after placement

source [file dirname [info script]]/design.tcl
source [file dirname [info script]]/../common.tcl

# Corners, cells and layers
set timing_corners {SS FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set signal_layers M2-M7
set clock_layers M5-M7
set top_routing_layer M7
set route_adjustment 0.25
set route_iterations 64
set route_slack_allowance 20
set route_setup_margin 10

# Repair hold after the tree only where it misses. The tree's estimated wires spread the
# registers' clock over 70 ps at SS, where the extracted routes gave 51, so a margin there
# padded ends that the routed top meets anyway.
set hold_margin 0

# Aim the hold repair on the global routes at less, since the ECO stage repairs what detailed
# routing takes back on the extracted wires. Sign-off, which times the lanes flat, read the
# routed top's hold 4 ps below the flow's lane models (10.9 against 14.8 ps), so the repair on
# the routed top aims at 6 ps.
set route_hold_margin 5
set eco_hold_margin 6

# Let hold repair add buffers up to 60% of the cells, above the default 20%
# Shift times every path between the lanes and the top's registers on scan_clk, and hold
# repair after the tree took about 14,000 buffers, more than the default allows.
set hold_buffer_percent 60

# Fill, decap included
set fill_cells [fill_cell_names {R L SL}]

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set port_spread_limit 30.0
set scan_delay_buffer BUFx2_ASAP7_75t_R
set scan_clock_lead_limit 10.0

proc clock_tree_options {} {
    return {}
}

proc repair_settings {} {
}

proc route_hold_options {} {
    return {}
}

# Let the place-and-route tool's hooks replace the procedures above
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# Read the cells, the SRAMs and the lane view of each corner
proc read_corner_libraries {} {
    global timing_corners lib_dir sram_masters corner_libraries
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        set files {}
        foreach vt {RVT LVT SLVT} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            }
        }
        foreach sram $sram_masters {
            lappend files $lib_dir/$sram.lib
        }
        lappend files $::env(LANE_VIEWS)/tr_lane_$corner.lib
        foreach file $files {
            read_liberty -corner $corner $file
        }
        dict set corner_libraries $corner $files
    }
}

# Time the built trees in the functional mode (scenes SS and FF) and in scan shift
# (shift_SS and shift_FF). Shift clocks every flop from scan_clk through both trees, so the
# paths between the core_clk and hclk registers need hold repair in that mode too.
proc read_modes {} {
    global timing_corners corner_libraries
    set ::clock_tree_built 1
    read_sdc -mode func $::env(TOP_SDC)
    set_mode func
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $::env(TOP_SHIFT_SDC)
    foreach corner $timing_corners {
        define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

# Give the nets of the transmit bus: its ports, its registers' data pins and its repeaters
proc transmit_nets {} {
    get_nets -of_objects [concat [get_pins -of_objects [get_cells transmit_repeater*]] \
        [get_pins {u_tx_pipeline.*/D u_tx_pipeline.*/QN}] [get_ports {tx_in[*] tx_out[*]}]]
}

# Open the transmit bus to hold repair alone
# The placement keeps the bus's nets from the repairs, which would buffer every stage again for
# slew and length, but its fast input stage may need hold padding.
proc hold_repair_nets {} {
    transmit_nets
}

# Open a saved stage at both corners, in both modes once the trees stand
proc open_corners {stage built} {
    global build_dir design
    read_corner_libraries
    read_db $build_dir/$stage/$design.odb
    if {$built} {
        read_modes
    } else {
        read_sdc -mode func $::env(TOP_SDC)
    }
    set_layout_settings
    repair_settings
}

proc save_corners {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$design.odb
    write_def $build_dir/$stage/$design.def
    puts "Saved $build_dir/$stage/$design.odb and .def"
}

# Give the clock pins of the registers that a port reaches, or that reach a port
proc port_register_clock_pins {ports direction} {
    if {$direction eq "in"} {
        set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    set clock_pins {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} continue
        lappend clock_pins "[get_full_name $cell]/CLK"
    }
    lsort -unique $clock_pins
}

# Write the stage's figures: slack, cells, clock arrivals at the lanes and at the port registers
proc report_stage {stage {notes {}}} {
    global build_dir timing_corners port_spread_limit
    set reports $build_dir/$stage
    file mkdir $reports
    report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/setup.txt
    set scenes $timing_corners
    if {[info exists ::clock_tree_built]} {
        lappend scenes {*}[lmap corner $timing_corners { string cat shift_ $corner }]
    }
    foreach scene $scenes {
        report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock_expanded > $reports/hold_$scene.txt
    }

    set lines {}
    sta::with_output_to_variable total { report_tns -max }
    lappend lines "setup SS: worst slack [worst_slack max SS] ps, [string trim $total]"
    foreach scene $scenes {
        lappend lines "hold $scene: worst slack [worst_slack min $scene] ps"
    }
    sta::with_output_to_variable total { report_tns -min }
    lappend lines "hold over all scenes: [string trim $total]"

    lappend lines [cell_summary]

    # Clock arrivals at the lanes' core_clk pins and at the top's own registers
    set lane_pins [lmap lane {0 1 2 3 4 5 6 7} { string cat u_lane $lane /core_clk }]
    foreach corner $timing_corners {
        lassign [arrival_spread $lane_pins $corner] sinks mean low high
        lappend lines [format "clock core_clk %s at the lane pins: mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps" \
            $corner $mean $low $high [expr {$high - $low}]]
    }
    foreach clock {core_clk hclk} {
        set pins {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
            lappend pins [get_full_name $pin]
        }
        foreach corner $timing_corners {
            lassign [arrival_spread $pins $corner] sinks mean low high
            lappend lines [format "clock %s %s: %d registers, mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps" \
                $clock $corner $sinks $mean $low $high [expr {$high - $low}]]
        }
    }

    # Spread of the port registers of each clock about their mean
    set groups [list \
        core_clk [concat [port_register_clock_pins [get_ports {tx_in[*]}] in] \
            [port_register_clock_pins [get_ports {tx_out[*] eq_* freq_err[*]}] out]] \
        hclk [concat [port_register_clock_pins [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}] in] \
            [port_register_clock_pins [get_ports {hreadyout hrdata[*] hresp}] out]]]
    foreach {clock pins} $groups {
        set pins [lsort -unique $pins]
        foreach corner $timing_corners {
            lassign [arrival_spread $pins $corner] sinks mean low high
            set spread [expr {max($high - $mean, $mean - $low)}]
            lappend lines [format "port registers %s %s: %d registers, mean %.1f ps, from %.1f to %.1f ps, %.1f ps off the mean (limit %.0f)" \
                $clock $corner $sinks $mean $low $high $spread $port_spread_limit]
        }
    }
    lappend lines {*}$notes

    write_summary $lines $reports/summary.txt
}
