# Hand-off constraints of one mode

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
if {$::env(LEVEL) eq "tr_lane"} {
    source $flow_dir/tr_lane/settings.tcl
    read_corner_libraries $timing_corners
} else {
    source $flow_dir/cottontail_tr/stage.tcl
    read_corner_libraries
}
read_db $build_dir/final/$design.odb
read_spef $build_dir/final/$design.spef

# Read the mode at the corners that closed the level, with the port budgets taken at the
# built trees. The timer then writes every budget against a register's clock pin, so the
# written file no longer sources the sign-off helper.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
