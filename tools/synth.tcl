# Synthesis of one level

# Read the words of the command line
array set option {-sdc "" -blackbox "" -views "" -threads 4}
array set option $argv
set level $option(-level)
set out $option(-out)
file mkdir $out
set_thread_count $option(-threads)

# Read the slow-corner cells, all three threshold flavours
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}

# Read the memories and hardened blocks last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
foreach view $option(-views) {
    read_liberty $view
}

# Read the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# Bar what the platform bars, and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Keep registers as written, so that the layout and the RTL pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, hardened blocks as black boxes
set boxes {}
foreach box $option(-blackbox) {
    lappend boxes -blackbox $box
}
read_rtl -top $level -include rtl {*}$boxes [lsort [glob rtl/*.v]]

# Keep the synchronizers as modules, so that the scan swap can find and skip them
set_keep_hierarchy -ports *synchronizer

# Constrain the level
if {$option(-sdc) ne ""} {
    read_sdc -read_dir /opt/signoff $option(-sdc)
}

# Map
synthesize -stages $out/stages
write_netlist $out/$level.v
report_results > $out/$level.results.txt
report_estimate -path_count 4 > $out/$level.estimate.txt
report_checks -path_count 20 > $out/$level.paths.txt
report_cell_usage -flat > $out/$level.cells.txt

# Measure the share of each threshold flavour
array set count {L 0 R 0 SL 0 other 0}
set total 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        incr count($vt)
    } else {
        incr count(other)
    }
    incr total
}
set report [open $out/$level.vt.txt w]
foreach vt {L R SL other} {
    set line [format "%-6s %7d %6.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
    puts $report $line
    puts "Threshold share: $line"
}
puts $report [format "%-6s %7d" total $total]
close $report

# Hold the SLVT share to the specification's 35%
set share [expr {100.0 * $count(SL) / max($total, 1)}]
if {$share > 35.0} {
    puts "ERROR: SLVT share [format %.1f $share]% of $total cells is over 35%"
    exit 1
}
