# Lane routing

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/report.tcl

# Read the lane with its trees at the slow and fast corners
open_corners cts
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
repair_and_legalize -hold_margin $hold_margin {*}[route_hold_options]
set overflow [route_overflow -end_incremental]
if {$overflow > 0} {
    error "global route overflows by $overflow tracks after the repairs"
}
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_repair [list "global route overflow after the repairs: $overflow"]

# Check antennas on the global routes and repair any that the rules find
set antennas [repair_global_antennas]

# Route in detail and count what is left
set violations [route_in_detail $reports]
puts "Router violations after detailed routing: $violations"

# Time the extracted wires
load_extracted $reports/$design.spef
report_stage route [list "antenna violations on the global routes: $antennas" "router violations: $violations"]

# Save the stage
write_db $build_dir/route/$design.odb
write_def $build_dir/route/$design.def
