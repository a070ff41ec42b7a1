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

# Drop the driving cells, which the timing model would count into every arc, and the
# derates, which the top applies to the model again. Drop the case analysis on the scan
# ports too and time scan_clk apart from the functional clocks, so that the model keeps
# the scan arcs that the top times in shift mode.
set corner $::env(VIEW)
read_libraries $corner
set source [open $::env(SDC)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set copy [open $views_dir/${design}_${corner}.sdc w]
foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
        continue
    }
    if {[regexp {^\s*set_case_analysis\M.*scan_} $line]} {
        continue
    }
    puts $copy $line
}
puts $copy "create_clock -name scan_clk -period 10000 \[get_ports scan_clk\]"
puts $copy "set_clock_groups -physically_exclusive -group scan_clk -group {lane_clk core_clk}"
puts $copy "set_input_delay -clock scan_clk 5000 \[get_ports scan_in\]"
close $copy

# Time the extracted wires at this corner alone, without derates, and write its model
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_sdc $views_dir/${design}_${corner}.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
