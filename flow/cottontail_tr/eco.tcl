# Top repairs on the routed database

source [file dirname [info script]]/stage.tcl
open_corners route 1
set reports $build_dir/eco
file mkdir $reports

# Time the extracted wires
load_extracted $reports/before.spef
report_stage eco_before

# Repair only what the extracted wires miss
# A repair round on a routed top that meets timing still pads thousands of ends for hold
# and gives away setup slack, so a clean route is kept as it is.
set setup [worst_slack max SS]
set hold [tcl::mathfunc::min {*}[lmap scene {SS FF shift_SS shift_FF} { worst_slack min $scene }]]
if {$setup < 0 || $hold < $hold_margin} {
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
    set notes [list "router violations: [count_drc $reports/drc_check.rpt]"]
} else {
    puts "Extracted routes meet setup by $setup ps and hold by $hold ps, so nothing is repaired"
    set notes {"no repair needed"}
}
save_corners eco

load_extracted $reports/$design.spef
report_stage eco $notes
