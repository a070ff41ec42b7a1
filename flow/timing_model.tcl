# Timing model of a level

# Write a level's timing model of one corner from its functional constraints
# The driving cells and derates are dropped, since the model would count a driver into
# every arc and the level above applies its derates to the model again. The case analysis
# on the scan ports and the given cuts are dropped too, and scan_clk is timed apart from
# the functional clocks, so that the model keeps the arcs that the level above times in
# shift and capture. Load one corner only: with several, the fast model gets slow delays.
proc write_corner_model {design corner sdc model_sdc spef functional_clocks dropped lib} {
    set source [open $sdc]
    set text [string map {"\\\n" " "} [read $source]]
    close $source
    set copy [open $model_sdc w]
    foreach line [split $text \n] {
        if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
            continue
        }
        if {[regexp {^\s*set_case_analysis\M.*scan_} $line]} {
            continue
        }
        if {$dropped ne "" && [regexp $dropped $line]} {
            continue
        }
        puts $copy $line
    }
    puts $copy "create_clock -name scan_clk -period 10000 \[get_ports scan_clk\]"
    puts $copy "set_clock_groups -physically_exclusive -group scan_clk -group \[get_clocks {$functional_clocks}\]"
    puts $copy "set_input_delay -clock scan_clk 5000 \[get_ports scan_in\]"
    close $copy

    # Time the extracted wires at this corner alone, without derates
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $lib
}
