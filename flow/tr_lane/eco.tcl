# Lane repairs on the routed database

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/report.tcl

# Read the routed lane at the slow and fast corners
open_corners route
set reports $build_dir/eco
file mkdir $reports

# Time the extracted wires
load_extracted $reports/before.spef
report_stage eco_before

# Repair slew, load, setup and hold on them, keeping the cells that stand
global_route -start_incremental
repair_and_legalize -hold_margin $hold_margin {*}[route_hold_options]
global_route -end_incremental
check_placement -verbose

# Route the changed nets again and count what is left
set violations [route_in_detail $reports]
load_extracted $reports/$design.spef
report_stage eco [list "router violations: $violations"]

# Save the stage
write_db $build_dir/eco/$design.odb
write_def $build_dir/eco/$design.def
