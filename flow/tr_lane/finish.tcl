# Lane finish

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/report.tcl

# Read the repaired lane at the slow and fast corners
read_corner_libraries $timing_corners
read_db $build_dir/eco/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set final $build_dir/final
file mkdir $final

# Fill the rows, then check rules, antennas and supplies
lassign [fill_and_check $final] violations antennas faults

# Time the final wires
load_extracted $final/$design.spef
report_stage final [list "router violations: $violations" "antenna violations: $antennas"]

# Save the finished lane and stop on any fault
save_final $final
stop_on_faults $faults "the finished lane"
