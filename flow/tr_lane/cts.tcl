# Lane clock trees

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/report.tcl

# Read the placed lane at the slow and fast corners
read_corner_libraries $timing_corners
read_db $build_dir/place/$design.odb
read_sdc $::env(SDC)
set_layout_settings
estimate_parasitics -placement

# Build both trees with strong buffers and a bound on skew. The port nets are left
# alone, since each clock's port buffer and mux already sit at its pin.
set_dont_touch [get_nets [dict keys $scan_chains]]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}[clock_tree_options]

# Find the lane clock mux behind the port buffer
set block [ord::get_db_block]
set net [[$block findBTerm lane_clk] getNet]
while 1 {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set cell [[lindex $loads 0] getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set net [[$cell findITerm Y] getNet]
}
set mux $cell
set mux_output [[$mux findITerm Y] getNet]
puts "Lane clock mux [$mux getName] drives [$mux_output getName]"

# Take the capture flops off the tree
set flops [lmap register [get_cells $capture_registers] { $block findInst [get_full_name $register] }]
set leaf_nets {}
foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    dict set leaf_nets [$clock_pin getNet] 1
    $clock_pin disconnect
}

# Remove the tree buffers that now drive nothing, from the leaves up
set removed 0
set names [lmap net [dict keys $leaf_nets] { $net getName }]
while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    lappend names [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "Capture row: [llength $flops] flops taken off the tree, $removed tree buffers removed"

# Hang the capture row on a branch of its own. A strong buffer beside the clock mux
# takes all of the mux's load, and the capture row's group buffers hang on it beside
# the tree, so that the row is clocked early.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set capture_top [expr {[$core yMin] + $capture_rows * $row_height}]
set master [[ord::get_db] findMaster $clock_buffer]
set root [odb::dbInst_create $block $master lane_clock_root_buffer]
set branch [odb::dbNet_create $block lane_clock_root]
$branch setSigType CLOCK
foreach iterm [$mux_output getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $branch
    }
}
[$root findITerm A] connect $mux_output
[$root findITerm Y] connect $branch
lassign [$mux getLocation] x y
$root setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
$root setPlacementStatus PLACED

set flops [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 0] }]]
set groups [expr {int(ceil([llength $flops] / double($capture_group_size)))}]
for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $flops] / $groups}]
    set last [expr {($group + 1) * [llength $flops] / $groups - 1}]
    set members [lrange $flops $first $last]
    set x [expr {([lindex $members 0 1] + [lindex $members end 1]) / 2}]
    set buffer [odb::dbInst_create $block $master capture_clock_buffer_$group]
    set net [odb::dbNet_create $block capture_clock_$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    foreach member $members {
        [[lindex $member 0] findITerm CLK] connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $capture_top
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "Capture row: $groups group buffers on the lane clock root buffer"

# Time against the built trees, with the port budgets counted from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_built

# Repair setup at the slow corner and hold at both, then legalize
repair_timing -setup
repair_hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage cts

# Save the stage
write_db $build_dir/cts/$design.odb
write_def $build_dir/cts/$design.def
