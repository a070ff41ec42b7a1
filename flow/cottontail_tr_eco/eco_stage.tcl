# ECO stages of the top

source [file dirname [info script]]/../cottontail_tr/stage.tcl

set base_dir $::env(BASE_DIR)
set build_dir $::env(ECO_TOP_DIR)
set timing_scenes {SS FF shift_SS shift_FF}

# Aim setup repair of the new cones 20 ps above zero. Their first round on placement
# estimates stopped at -99 ps on the read multiplexer, where a margin took it to +21 ps.
set eco_setup_margin 20

# Keep 20% of each slew limit in hand on the touched nets. The global routes read slews of
# 427 ps on the extracted wires as under the 320 ps limit.
set eco_slew_margin 20

# Keep the transmit bus closed to hold repair as well. The base stages open it, but here
# only the nets that the ECO touched may change.
proc hold_repair_nets {} {
    return {}
}

# Open the released final top at both corners in both modes
proc open_base {} {
    global base_dir design
    read_corner_libraries
    read_db $base_dir/final/$design.odb
    read_modes
    set_layout_settings
    repair_settings
}

# Give the worst setup and hold slack of each scene, and the count of pins over their slew or
# capacitance limit
proc slack_table {} {
    set table {}
    foreach scene $::timing_scenes {
        dict set table setup $scene [worst_slack max $scene]
        dict set table hold $scene [worst_slack min $scene]
    }
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators -scenes $::timing_scenes
    }
    dict set table limits [regexp -all {\(VIOLATED\)} $text]
    return $table
}

proc slack_lines {label table} {
    set lines {}
    foreach side {setup hold} {
        set values [lmap scene $::timing_scenes { string cat $scene " " [dict get $table $side $scene] }]
        lappend lines "$label $side (ps): [join $values {, }]"
    }
    lappend lines "$label pins over slew or capacitance limits: [dict get $table limits]"
    return $lines
}

proc plain_name {name} {
    string map {\\ {}} $name
}

# Time the steps of a stage
set step_times {}
set step_clock [clock milliseconds]

proc step_done {step} {
    global step_times step_clock
    set now [clock milliseconds]
    set seconds [expr {($now - $step_clock) / 1000.0}]
    lappend step_times $step $seconds
    set step_clock $now
    puts [format "Step %s done in %.1f s" $step $seconds]
}

proc is_signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Give the pins of each signal net as a sorted list, by net name
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![is_signal_net $net]} continue
        set names [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Name the nets that are new or whose pins changed since the given list
proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

proc cell_places {cells} {
    set places {}
    foreach inst $cells {
        dict set places $inst [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

# Name the cells whose place, orientation or master differs from the given ones
proc moved_cells {places} {
    set moved {}
    dict for {inst place} $places {
        if {[cell_places [list $inst]] ne [dict create $inst $place]} {
            lappend moved [$inst getName]
        }
    }
    return $moved
}

# Give the start cells: all but the new ones and the fill
proc start_cells {new_names} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $new_names [$inst getName]] || [[$inst getMaster] isFiller]} continue
        lappend cells $inst
    }
    return $cells
}

# Lock the start cells, and give their places and former status
proc lock_start_cells {new_names} {
    set start [start_cells $new_names]
    set held [dict create places [cell_places $start] status {}]
    foreach inst $start {
        dict set held status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $held
}

# Give the start cells their status back, and stop if any of them moved or changed
proc unlock_start_cells {held step} {
    dict for {inst value} [dict get $held status] {
        $inst setPlacementStatus $value
    }
    set moved [moved_cells [dict get $held places]]
    if {[llength $moved]} {
        error "$step moved or changed [llength $moved] start cells, such as [plain_name [lindex $moved 0]]"
    }
}

proc legalize_new_cells {new_names} {
    set held [lock_start_cells $new_names]
    detailed_placement
    unlock_start_cells $held "legalization"
}

# Repair slew, load, setup and hold on the touched nets alone, with a second setup round where
# the first stops short, and legalize the cells that the repairs add. Every other net and every
# start cell is marked dont_touch, and the start cells are also locked, since the repairs moved
# start cells along late paths despite dont_touch.
proc repair_touched {touched new_names} {
    global eco_setup_margin eco_slew_margin eco_hold_margin hold_buffer_percent
    set open {}
    foreach name $touched {
        dict set open $name 1
    }
    set frozen {}
    foreach net [[ord::get_db_block] getNets] {
        if {![is_signal_net $net] || [dict exists $open [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend frozen $net
    }
    foreach inst [start_cells $new_names] {
        if {[$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend frozen $inst
    }
    puts "Repair: [llength $touched] touched nets open, [llength $frozen] other nets and start cells marked dont_touch"
    set held [lock_start_cells $new_names]

    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    if {[worst_slack max SS] < 0} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent {*}[route_hold_options]
    detailed_placement

    unlock_start_cells $held "the repair"
    foreach object $frozen {
        $object setDoNotTouch 0
    }
}

# Time the touched nets on estimates of their new wires (placement or global_routing), and the
# others on the values extracted from the released layout
proc time_touched {source} {
    global build_dir
    estimate_parasitics -$source
    read_spef $build_dir/eco/untouched.spef
}

# Tell whether setup, hold, slew or capacitance misses in any scene
proc timing_missed {table} {
    global timing_scenes eco_hold_margin
    if {[dict get $table limits]} {
        return 1
    }
    foreach scene $timing_scenes {
        set setup [dict get $table setup $scene]
        set hold [dict get $table hold $scene]
        if {($setup ne "none" && $setup < 0) || ($hold ne "none" && $hold < $eco_hold_margin)} {
            return 1
        }
    }
    return 0
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

proc write_lines {path lines} {
    set file [open $path w]
    foreach line $lines {
        puts $file $line
    }
    close $file
}

# Copy a SPEF file without the given nets, so that these keep the estimates of their new
# wires while the others keep their extracted values
proc spef_without {source target skipped} {
    set skip {}
    foreach name $skipped {
        dict set skip [plain_name $name] 1
    }
    set in [open $source]
    set out [open $target w]
    set indices {}
    set copying 1
    set in_map 1
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[string match {\**} $line]} {
            if {$in_map && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
                if {[dict exists $skip [plain_name $name]]} {
                    dict set indices "*$index" 1
                }
            } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
                set in_map 0
                set copying [expr {![dict exists $indices $name] && ![dict exists $skip [plain_name $name]]}]
                if {!$copying} {
                    incr dropped
                }
            }
        }
        if {$copying} {
            puts $out $line
        }
        if {!$copying && [string match {\*END*} $line]} {
            set copying 1
        }
    }
    close $in
    close $out
    return $dropped
}

# Write a dictionary of numbers, strings, lists and flat objects as JSON
proc json_value {value} {
    if {[string is double -strict $value]} {
        return $value
    }
    return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc write_json {path pairs} {
    set fields {}
    foreach {key value} $pairs {
        lassign $value kind data
        switch $kind {
            list { set text "\[[join [lmap item $data { json_value $item }] {, }]\]" }
            object { set text "{[join [lmap {name item} $data { string cat [json_value $name] ": " [json_value $item] }] {, }]}" }
            default { set text [json_value $data] }
        }
        lappend fields "  [json_value $key]: $text"
    }
    set file [open $path w]
    puts $file "{\n[join $fields ",\n"]\n}"
    close $file
}

# Give the names of the cells that the start database does not have
proc new_names {} {
    global block start_names
    set names {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_names [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}
