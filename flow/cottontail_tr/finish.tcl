# Top finish

source [file dirname [info script]]/stage.tcl
open_corners eco 1
set final $build_dir/final
file mkdir $final

# Fill the rows, then check rules, antennas and supplies
lassign [fill_and_check $final] violations antennas faults

# Save the finished top before extraction, which drops the router's patches
save_final $final

# Stop on any fault
stop_on_faults $faults "the finished top"

# Time the final wires
load_extracted $final/$design.spef
report_stage final [list "router violations: $violations" "antenna violations: $antennas"]
