# Lane placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

# Read the grid and the functional constraints, derates included, at the slow corner
read_db $build_dir/pdn/$design.odb
read_libraries SS
sta::with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts -nonewline $sdc_messages
set_layout_settings

# Fence the capture row along the south pins. The placer closes a region to all other
# cells, so the FIFO, columns and detector are led by the pin order alone.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set capture_top [expr {[$core yMin] + $capture_rows * [$site getHeight]}]
set region [odb::dbRegion_create $block capture]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $capture_top
$region setRegionType EXCLUSIVE
set captured 0
foreach inst [$block getInsts] {
    if {[string match u_capture.* [string map {\\ {}} [$inst getName]]]} {
        $region addInst $inst
        incr captured
    }
}
puts "Capture row: $captured registers in the $capture_rows southmost rows"

# Place once for the scan order, then stitch
global_placement -density $place_density -random_seed $place_seed
stitch_scan_chains $scan_chains $capture_registers

# Place again for timing, keeping none of the placer's own repairs. It kept 1,406 buffers
# sized for the placement's wire estimates, where the repair after the tree needs few.
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0

# Buffer the ports. buffer_ports leaves out the clocks and the scan inputs, which the
# functional constraints hold constant, so these get their buffers one by one and are
# kept from later repairs, which would take them out again.
buffer_ports -inputs -outputs
set clock_ports [concat [dict keys $scan_chains] scan_clk]
set port_buffers {}
foreach port $clock_ports {
    set buffer [insert_buffer -net $port -buffer_cell $clock_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
    set_dont_touch $buffer
    dict set port_buffers $port [$block findInst [get_full_name $buffer]]
}
foreach index [concat {*}[dict values $scan_chains]] {
    set port [$block findBTerm "scan_in\[$index\]"]
    set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $port_buffer \
        -buffer_name scan_in_${index}_port_buffer -net_name scan_in_${index}_buffered]
    set_dont_touch $buffer
}

# Put each functional clock's port buffer and clock mux beside its pin, so that the
# tree starts there. A south pin's cells go just north of the capture row.
foreach clock [dict keys $scan_chains] {
    set pin [[$block findBTerm $clock] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] < [$core yMin]} {
        set y $capture_top
    } else {
        set y [expr {[$core yMax] - [$site getHeight]}]
    }
    set buffer [dict get $port_buffers $clock]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set mux [$iterm getInst]
        }
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $mux setLocation $x $y
    puts "Clock $clock: [[$buffer getMaster] getName] and [[$mux getMaster] getName] at the pin"
}

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

# Report placed timing
set reports $build_dir/place
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.txt
sta::with_output_to_variable summary {
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_design_area
}
puts $summary
set file [open $reports/summary.txt w]
puts $file $summary
close $file

# Fail on unmatched constraints, unconstrained endpoints, illegal macros and open supplies
set faults {}
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend faults "constraint: $line"
    }
}
sta::with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_messages -> count]} {
    puts $setup_messages
    lappend faults "$count unconstrained endpoints"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![$inst isFixed]} {
        lappend faults "macro [$inst getName] is not fixed"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
foreach fault [lrange $faults 0 49] {
    puts "ERROR: $fault"
}
if {[llength $faults]} {
    puts "ERROR: [llength $faults] faults in the placed lane"
    exit 1
}

# Save the stage
write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
write_verilog $build_dir/place/$design.v
