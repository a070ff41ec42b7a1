# Top ECO routing

source [file dirname [info script]]/eco_stage.tcl
set stage_start [clock milliseconds]
open_corners eco 1
set block [ord::get_db_block]
set final $build_dir/final
set reports $final/route
file mkdir $reports

# Read what the edit touched and added
source $build_dir/eco/counts.tcl
set touched [read_lines $build_dir/eco/touched_nets.txt]
set edit_cells {}
foreach name [read_lines $build_dir/eco/new_cells.txt] {
    dict set edit_cells $name 1
}
set start_names {}
set masters {}
foreach inst [$block getInsts] {
    if {[dict exists $edit_cells [$inst getName]]} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    } else {
        dict set start_names [$inst getName] 1
    }
}
set opened [cell_places [start_cells $edit_cells]]
step_done "open the edited top"

# Repair the touched nets on the present wires and route the changed nets globally.
# Gives the touched nets with those that the repair changed or added.
proc repair_round {touched} {
    set pins [net_pins]
    global_route -start_incremental
    repair_touched $touched [new_names]
    global_connect
    global_route -end_incremental
    lsort -unique [concat $touched [changed_nets $pins]]
}

# Route in detail up to M7, and again after an antenna repair. Lock the start cells meanwhile,
# since the router may move cells beside new ones to reach their pins.
proc route_and_check {reports} {
    set held [lock_start_cells [new_names]]
    set violations [route_in_detail $reports]
    set antennas [check_antennas]
    puts "Detailed route: $violations router violations, $antennas antenna violations"
    if {$antennas > 0} {
        repair_antennas -jumper_only
        set violations [route_in_detail $reports]
        set antennas [check_antennas]
        puts "Detailed route after the antenna repair: $violations router violations, $antennas antenna violations"
    }
    unlock_start_cells $held "detailed routing"
    return [list $violations $antennas]
}

# Remove the wires of the touched nets and route them again from the kept guides
global_route -start_incremental
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental
puts "Global route: [llength $touched] touched nets, $destroyed of them with wires removed"

# Check that every touched net has a global route
set unguided {}
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "[llength $unguided] touched nets have no global route, such as [lindex $unguided 0]"
}
time_touched global_routing
set routed [slack_table]
step_done "route globally"

# Repair where the global routes miss. The placement estimates of the edit gave the long wires
# from the lanes and SRAMs about half their routed delay.
set repaired {}
if {[timing_missed $routed]} {
    set touched [repair_round $touched]
    time_touched global_routing
    set repaired [slack_table]
}
step_done "repair on the global routes"

# Route the touched nets in detail
lassign [route_and_check $reports] violations antennas
set rounds 1
step_done "route in detail"

# Time the routed wires, and repair and route again where they miss, twice at most
load_extracted $reports/$design.spef
set extracted [slack_table]
set last $extracted
while {[timing_missed $last] && $rounds < 3} {
    set touched [repair_round $touched]
    lassign [route_and_check $reports] violations antennas
    incr rounds
    load_extracted $reports/$design.spef
    set last [slack_table]
}
step_done "repair on the routed wires"

# Fill the rows, then check rules, antennas and supplies, and that no start cell moved
lassign [fill_and_check $final] violations antennas faults
foreach name [moved_cells $opened] {
    lappend faults "start cell [plain_name $name] moved or changed"
}
step_done "fill and check"

# Save the finished top before extraction, which drops the router's patches
save_final $final
stop_on_faults $faults "the finished ECO top"
step_done "save"

# Count what the route stage added and resized
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name] || [[$inst getMaster] isFiller]} continue
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}

# Time the final wires
load_extracted $final/$design.spef
set after [slack_table]
step_done "extract and time"

# Summarize the ECO
set stage_seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
set cells_added [expr {[dict get $edit_counts cells_added] + $added}]
set cells_resized [expr {[dict get $edit_counts cells_resized] + $resized}]
set lines [list \
    "cells added: $cells_added, $added of them in the route stage" \
    "cells removed: [dict get $edit_counts cells_removed]" \
    "cells resized: $cells_resized, $resized of them in the route stage" \
    "nets touched: [llength $touched], $destroyed of them with their wires removed" \
    "new flops: [dict get $edit_counts new_flops]"]
if {[dict get $edit_counts scan_chain] ne ""} {
    lappend lines "scan chain: scan_in\[[dict get $edit_counts scan_chain]\] to scan_out\[[dict get $edit_counts scan_chain]\],\
        [dict get $edit_counts scan_chain_length] flops"
}
lappend lines "detailed routing rounds: $rounds" "router violations: $violations" "antenna violations: $antennas"
lappend lines {*}[slack_lines "global route" $routed]
if {[llength $repaired]} {
    lappend lines {*}[slack_lines "global route repaired" $repaired]
}
lappend lines {*}[slack_lines "routed" $extracted] {*}[slack_lines "final" $after]
if {[timing_missed $after]} {
    lappend lines "the final wires still miss a limit, which sign-off judges"
}
foreach {step seconds} $step_times {
    lappend lines [format "time of %s: %.1f s" $step $seconds]
}
lappend lines [format "edit stage time: %.1f s" [dict get $edit_counts stage_seconds]]
lappend lines [format "route stage time: %.1f s" $stage_seconds]
report_stage final $lines

set slack_fields {}
foreach {label table} [list global_route $routed routed $extracted final $after] {
    foreach side {setup hold} {
        foreach scene $timing_scenes {
            lappend slack_fields ${label}_${side}_$scene [dict get $table $side $scene]
        }
    }
    lappend slack_fields ${label}_limit_violations [dict get $table limits]
}
write_json $final/eco.json [list \
    cells_added [list value $cells_added] \
    cells_added_in_route [list value $added] \
    cells_removed [list value [dict get $edit_counts cells_removed]] \
    cells_resized [list value $cells_resized] \
    nets_touched [list value [llength $touched]] \
    new_flops [list value [dict get $edit_counts new_flops]] \
    scan_chain [list value [dict get $edit_counts scan_chain]] \
    scan_chain_length [list value [dict get $edit_counts scan_chain_length]] \
    router_violations [list value $violations] \
    antenna_violations [list value $antennas] \
    detailed_routing_rounds [list value $rounds] \
    slack_ps [list object $slack_fields] \
    step_seconds [list object $step_times] \
    edit_seconds [list value [dict get $edit_counts stage_seconds]] \
    route_seconds [list value $stage_seconds]]
