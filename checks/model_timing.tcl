# Top timing with the block's models

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out
source [file dirname [info script]]/session.tcl

# Read the cells of the corner, the SRAMs and the block's model of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $::env(CHECK_MODEL)

# Link the top over the model, and read the top's parasitics ahead of its constraints
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Report setup and hold, the worst paths and the slack at each endpoint
set summary [open $out/summary.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "setup_wns_ps\t[figure {report_worst_slack -max}]"
puts $summary "setup_tns_ps\t[figure {report_tns -max}]"
puts $summary "hold_wns_ps\t[figure {report_worst_slack -min}]"
puts $summary "hold_tns_ps\t[figure {report_tns -min}]"
close $summary
puts "Writing the worst paths"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
write_endpoint_slacks $out/endpoints.tsv {}
puts "Wrote $out"
