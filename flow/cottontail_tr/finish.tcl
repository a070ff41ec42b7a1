# Top finish

source [file dirname [info script]]/stage.tcl
open_corners eco 1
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

# Save the finished top before extraction, which drops the router's patches
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
write_sdc $final/$design.sdc

# Stop on any fault
foreach fault [lrange $faults 0 49] {
    puts "ERROR: $fault"
}
if {[llength $faults]} {
    puts "ERROR: [llength $faults] faults in the finished top"
    exit 1
}

# Time the final wires
load_extracted $final/$design.spef
report_stage final [list "router violations: $violations" "antenna violations: $antennas"]
