# Top routing

source [file dirname [info script]]/stage.tcl
open_corners cts 1
set reports $build_dir/route
file mkdir $reports

# Route globally and stop on any overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route {"global route: no overflow"}

# Find the buffers and inverters that a port drives through buffers and inverters alone
proc port_tree {port} {
    set block [ord::get_db_block]
    set cells {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] || $inst in $cells} continue
            lappend cells $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $cells
}

# Repair on the global routes, sizing cells up only and at their own threshold voltage
# Left free, the repair sizes every cell again for area and shrinks the transmit bus, which it
# cannot buffer, to whatever slack it stops at. The bus's worst port then read from 1.6 to
# 32.6 ps in sign-off between two layouts that differed only in 37 port buffers.
global_route -start_incremental
repair_design
repair_timing -setup -skip_size_down -skip_vt_swap
repair_hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent {*}[route_hold_options]
detailed_placement
global_connect

# Size the buffers and inverters behind scan_en and scan_mode up to x4
# Case analysis holds these nets in both modes, so the repairs leave them alone. Sign-off
# read up to 356 ps of slew on them, against 320, behind x1 and x2 cells that setup repair
# had put there.
set db [ord::get_db]
set resized 0
foreach port {scan_en scan_mode} {
    foreach inst [port_tree $port] {
        if {![regexp {^(BUF|INV)x([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> kind size flavour] || $size >= 4} continue
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster ${kind}x4_ASAP7_75t_$flavour]
        $inst setDoNotTouch $kept
        incr resized
    }
}
puts "Scan enable and mode: $resized buffers and inverters sized up to x4"
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# Repair setup once more, with a small margin, where hold padding and the new routes took it
# below zero
if {[worst_slack max SS] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin
    repair_hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent {*}[route_hold_options]
    detailed_placement
    global_connect
    global_route -end_incremental
    estimate_parasitics -global_routing
}
check_placement -verbose
report_stage global_repair {"global route: no overflow after the repairs"}
save_corners global_repair

# Stop before detailed routing unless setup and hold are nearly met on the global routes
set setup [worst_slack max SS]
set hold [tcl::mathfunc::min {*}[lmap scene {SS FF shift_SS shift_FF} { worst_slack min $scene }]]
if {$setup < -$route_slack_allowance || $hold < -$route_slack_allowance} {
    error "global routes miss by $setup ps setup and $hold ps hold, more than the $route_slack_allowance ps that detailed routing is started with"
}

# Check antennas on the global routes and repair any that the rules find
set antennas [repair_global_antennas]

# Route in detail up to M7 and count what is left
set violations [route_in_detail $reports]
puts "Router violations after detailed routing: $violations"

# Save before extraction, which drops the router's patches
save_corners route

# Time the extracted wires
load_extracted $reports/$design.spef
report_stage route [list "antenna violations on the global routes: $antennas" "router violations: $violations"]
