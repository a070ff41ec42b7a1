# Lane repairs on the routed database

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/report.tcl

# Read the routed lane at the slow and fast corners
read_corner_libraries $timing_corners
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/eco
file mkdir $reports

# Time the extracted wires
load_extracted $reports/before.spef
report_stage eco_before

# Repair slew, load, setup and hold on them, keeping the cells that stand
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose

# Route the changed nets again and count what is left
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer -droute_end_iter $route_iterations
set violations [count_drc $reports/drc_check.rpt]
load_extracted $reports/$design.spef
report_stage eco [list "router violations: $violations"]

# Save the stage
write_db $build_dir/eco/$design.odb
write_def $build_dir/eco/$design.def
