# Top repairs on the routed database

source [file dirname [info script]]/stage.tcl
open_corners route 1
set reports $build_dir/eco
file mkdir $reports

# Time the extracted wires
load_extracted $reports/before.spef
report_stage eco_before

# Repair only what the extracted wires miss. A round that also padded the ends that meet the
# margin drew 5,187 hold buffers for 7 missed ends, so the hooks keep it to the missed ends,
# and a route that meets both is kept as it is.
set setup [worst_slack max SS]
set hold [tcl::mathfunc::min {*}[lmap scene {SS FF shift_SS shift_FF} { worst_slack min $scene }]]
if {$setup < 0 || $hold < $eco_hold_margin} {
    global_route -start_incremental
    repair_and_legalize -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent {*}[route_hold_options]
    global_route -end_incremental
    check_placement -verbose

    # Route the changed nets again and count what is left
    set notes [list "router violations: [route_in_detail $reports]"]
} else {
    puts "Extracted routes meet setup by $setup ps and hold by $hold ps, so nothing is repaired"
    set notes {"no repair needed"}
}
save_corners eco

load_extracted $reports/$design.spef
report_stage eco $notes
