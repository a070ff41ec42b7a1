# Top timing with the block's models

source [file dirname [info script]]/session.tcl

# Read the block's model of the corner
read_liberty $::env(CHECK_MODEL)

# Link the top over the model, and read the top's parasitics ahead of its constraints
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Report setup and hold, the worst paths and the slack at each endpoint
write_summary $out $mode $corner {}
write_endpoint_slacks $out/endpoints.tsv {}
puts "Wrote $out"
