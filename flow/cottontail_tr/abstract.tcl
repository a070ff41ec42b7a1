# Top views for the chip

source [file dirname [info script]]/design.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir $build_dir/views
read_db $build_dir/final/$design.odb

# Write the abstract once, from the finished top
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# Write the model of this corner, with the cut to scan_out dropped as well
set corner $::env(VIEW)
read_libraries $corner
source [file dirname [info script]]/../timing_model.tcl
write_corner_model $design $corner $::env(TOP_SDC) $build_dir/views/${design}_${corner}.sdc \
    $build_dir/final/$design.spef {core_clk hclk lane_clk_*} {^\s*set_false_path\M.*scan_out} \
    $views_dir/${design}_$corner.lib
