# Lane finish

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/report.tcl

# Read the repaired lane at the slow and fast corners
read_corner_libraries $timing_corners
read_db $build_dir/eco/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set final $build_dir/final
file mkdir $final

# Fill the rows and join the fillers' supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check rules, antennas and supplies on the finished layout
set violations [count_drc $final/drc.rpt]
set antennas [check_antennas]
set faults {}
if {$violations > 0} {
    lappend faults "$violations router violations, listed in $final/drc.rpt"
}
if {$antennas > 0} {
    lappend faults "$antennas antenna violations"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}

# Time the final wires
load_extracted $final/$design.spef
report_stage final [list "router violations: $violations" "antenna violations: $antennas"]

# Save the finished lane
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
write_sdc $final/$design.sdc

foreach fault [lrange $faults 0 49] {
    puts "ERROR: $fault"
}
if {[llength $faults]} {
    puts "ERROR: [llength $faults] faults in the finished lane"
    exit 1
}
