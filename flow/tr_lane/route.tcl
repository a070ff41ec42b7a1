# Lane routing

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/report.tcl

# Read the lane with its trees at the slow and fast corners
read_corner_libraries $timing_corners
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/route
file mkdir $reports

# Route globally and stop on any overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set overflow [route_overflow -congestion_report_file $reports/congestion.rpt]
if {$overflow > 0} {
    error "global route overflows by $overflow tracks, listed in $reports/congestion.rpt"
}
estimate_parasitics -global_routing
report_stage global_route [list "global route overflow: $overflow"]

# Repair on the global routes and bring the routes up to date
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
set overflow [route_overflow -end_incremental]
if {$overflow > 0} {
    error "global route overflows by $overflow tracks after the repairs"
}
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_repair [list "global route overflow after the repairs: $overflow"]

# Check antennas on the global routes and repair any that the rules find
set antennas [check_antennas]
puts "Antenna violations on the global routes: $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# Route in detail and count what is left
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer -droute_end_iter $route_iterations
set violations [count_drc $reports/drc_check.rpt]
puts "Router violations after detailed routing: $violations"

# Time the extracted wires
load_extracted $reports/$design.spef
report_stage route [list "antenna violations on the global routes: $antennas" "router violations: $violations"]

# Save the stage
write_db $build_dir/route/$design.odb
write_def $build_dir/route/$design.def
