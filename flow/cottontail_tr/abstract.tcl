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

# Read this corner's cells, SRAMs and lane model alone
set corner $::env(VIEW)
read_libraries $corner

# Drop the driving cells and derates, as for the lane's views. Drop the case analysis on
# the scan ports and the cut to scan_out too, and time scan_clk apart from the functional
# clocks, so that the model keeps the scan arcs that the chip times in shift mode.
set source [open $::env(TOP_SDC)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set model_sdc $build_dir/views/${design}_${corner}.sdc
set copy [open $model_sdc w]
foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
        continue
    }
    if {[regexp {^\s*set_case_analysis\M.*scan_} $line]} {
        continue
    }
    if {[regexp {^\s*set_false_path\M.*scan_out} $line]} {
        continue
    }
    puts $copy $line
}
puts $copy "create_clock -name scan_clk -period 10000 \[get_ports scan_clk\]"
puts $copy "set_clock_groups -physically_exclusive -group scan_clk -group \[get_clocks {core_clk hclk lane_clk_*}\]"
puts $copy "set_input_delay -clock scan_clk 5000 \[get_ports scan_in\]"
close $copy

# Time the extracted wires at this corner alone, without derates, and write its model
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
