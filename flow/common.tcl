# Stage procedures of both levels

# Name the filler and decap cells of the given threshold flavours
proc fill_cell_names {flavours} {
    set cells {}
    foreach flavour $flavours {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend cells ${cell}_ASAP7_75t_$flavour
        }
    }
    return $cells
}

# Bar the unusable cells, and set the wire values and routing layers
proc set_layout_settings {} {
    global dont_use_cells platform signal_layers clock_layers
    set_dont_use $dont_use_cells
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_settings
}

# Let the place-and-route tool's hooks tune the wire estimates
proc estimate_settings {} {
}

# Extract the routed wires, keep them as SPEF and time with them
proc load_extracted {file} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $file
    read_spef $file
}

# Check the routed layout against the rules and count the markers
proc count_drc {file} {
    drt::check_drc -output_file $file
    set source [open $file]
    set count [regexp -all -line {^\s*violation type} [read $source]]
    close $source
    return $count
}

# Repair hold with the RVT delay cells as well. The platform bars every cell of less than
# unit drive, and these among them, so that hold took two or three buffers where one delay
# cell serves.
proc repair_hold {args} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    set nets [hold_repair_nets]
    unset_dont_use $delay_cells
    if {[llength $nets]} {
        unset_dont_touch $nets
    }
    repair_timing -hold {*}$args
    if {[llength $nets]} {
        set_dont_touch $nets
    }
    set_dont_use $delay_cells
}

# Give the nets that the other repairs leave alone and hold repair may pad
proc hold_repair_nets {} {
    return {}
}

# Repair slew, load, setup and hold, then legalize and join the new cells' supplies
proc repair_and_legalize {args} {
    repair_design
    repair_timing -setup
    repair_hold {*}$args
    detailed_placement
    global_connect
}

# Check antennas on the global routes and repair any that the rules find
proc repair_global_antennas {} {
    set antennas [check_antennas]
    puts "Antenna violations on the global routes: $antennas"
    if {$antennas > 0} {
        repair_antennas -jumper_only
    }
    return $antennas
}

# Route in detail and count the rule violations left
proc route_in_detail {reports} {
    global signal_layers top_routing_layer route_iterations
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_routing_layer -droute_end_iter $route_iterations
    return [count_drc $reports/drc_check.rpt]
}

# Fill the rows, then check rules, antennas and supplies on the finished layout. Gives
# the router and antenna violation counts and the list of faults.
proc fill_and_check {final} {
    global fill_cells
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set violations [count_drc $final/drc.rpt]
    set antennas [check_antennas]
    set faults {}
    if {$violations > 0} {
        lappend faults "$violations router violations, listed in $final/drc.rpt"
    }
    if {$antennas > 0} {
        lappend faults "$antennas antenna violations"
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "supply [$inst getName]/[[$iterm getMTerm] getName] is open"
            }
        }
    }
    return [list $violations $antennas $faults]
}

# Write the final database, DEF, netlist and SDC
proc save_final {final} {
    global design
    write_db $final/$design.odb
    write_def $final/$design.def
    write_verilog $final/$design.v
    write_sdc $final/$design.sdc
}

# Print the first 50 faults and stop on any
proc stop_on_faults {faults layout} {
    foreach fault [lrange $faults 0 49] {
        puts "ERROR: $fault"
    }
    if {[llength $faults]} {
        puts "ERROR: [llength $faults] faults in $layout"
        exit 1
    }
}

# Count the logic cells and give them with the design area
proc cell_summary {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr count
        }
    }
    sta::with_output_to_variable area { report_design_area }
    return "cells: $count logic cells, [string trim $area]"
}

# Print a stage's summary lines and write them to its file
proc write_summary {lines path} {
    set file [open $path w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}

# Read the early and late arrival of a rising edge at a pin in one scene
proc rise_arrival {pin scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising arrival at $pin in $scene"
    }
    return [list $early $late]
}

# Sum up the clock arrivals at a list of pins, midway between early and late
proc arrival_spread {pins scene} {
    set times {}
    foreach pin $pins {
        lassign [rise_arrival $pin $scene] early late
        lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} {
        return {0 0 0 0}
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
        report_checks -path_delay $side -scenes $scene -format end -group_path_count 1
    }
    return [worst_of $text]
}
