# Lane views for the top

source [file dirname [info script]]/settings.tcl
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/final/$design.odb

# Write the abstract once, from the finished lane
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# Write the model of this corner
set corner $::env(VIEW)
read_libraries $corner
source [file dirname [info script]]/../timing_model.tcl
write_corner_model $design $corner $::env(SDC) $views_dir/${design}_${corner}.sdc \
    $build_dir/final/$design.spef {lane_clk core_clk} {} $views_dir/${design}_$corner.lib
