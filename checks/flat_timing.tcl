# Flat timing session

source [file dirname [info script]]/session.tcl
set lanes $::env(CHECK_INSTANCES)

# Link the top over the lane's own netlist
read_verilog $::env(CHECK_BLOCK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)

# Read each level's parasitics, the lane's once for every copy
# Read them once only and ahead of the constraints, so that the port budgets find the clock
# arrivals with wires. A second read slowed every wire in the open timer.
read_spef $::env(CHECK_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(CHECK_BLOCK_SPEF)
}

# Read the top's constraints of the mode, whose port budgets follow the tree once it is built
set propagated [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(CHECK_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Bound the lanes' FIFO crossings as the lane's own constraints do
# Flat, each lane's write side runs on the top's lane_clk_N, for which the top's constraints
# hold no exception, so the crossings would be timed as single-cycle paths between clocks
# that are asynchronous.
if {$mode eq "func"} {
    set_max_delay -ignore_clock_latency -from [get_clocks lane_clk_*] -to [get_clocks core_clk] 1000
    set_false_path -hold -from [get_clocks lane_clk_*] -to [get_clocks core_clk]
}

# Hold each lane's functional clock inputs low in shift and capture, as the lane's own constraints do
# In both test modes the top's trees carry scan_clk to the lanes' core_clk and lane_clk pins too. Each
# lane's clock mux then passes its scan_clk input: the mapped cell computes
# (scan + !scan_mode) & (clock + scan_mode) & (scan + clock), which is scan whenever
# scan_mode is high, whatever the functional clock does. Its redundant arc from the clock
# input would otherwise time the lane's registers from the later of both edges.
if {$mode in {shift capture}} {
    foreach lane $lanes {
        foreach port {core_clk lane_clk} {
            set buffers [get_cells -of_objects [get_pins -of_objects [get_nets $lane/$port] -filter "direction == input"]]
            if {[llength $buffers] != 1} {
                error "$lane/$port drives [llength $buffers] cells, not its port buffer alone"
            }
            set_case_analysis 0 [get_pins -of_objects $buffers -filter "direction == output"]
        }
    }
}

# Count loaded nets without parasitics, tie cells aside
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set net [get_nets -quiet $name]
    } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
puts "Loaded nets without parasitics: [llength $unannotated]"

# Report setup and hold
write_summary $out $mode $corner [list clocks $::env(CHECK_CLOCKS) unannotated [llength $unannotated]]
set unannotated_file [open $out/unannotated.txt w]
puts $unannotated_file [join $unannotated \n]
close $unannotated_file
write_endpoint_slacks $out/endpoints.tsv $lanes

if {$mode eq "shift"} {
    puts "Wrote $out"
    exit
}

# Read the early and late arrival at a pin from the timer's report
# With ideal clocks the report gives a clock pin the delay of the clock net, which
# the ideal timing does not use, so the ideal arrival of zero is taken instead.
proc arrivals {pin edge} {
    global propagated
    if {!$propagated && [get_property $pin is_register_clock]} {
        return {0.0 0.0}
    }
    sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\)} $line -> clock mark]} continue
        if {$edge eq "rise" && $mark ne "^"} continue
        foreach {- low high} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $line] {
            lappend early $low
            lappend late $high
        }
    }
    if {![llength $late]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Write the flops that each ADC pin of each lane reaches, with the data and clock arrivals and slacks
if {$mode eq "func"} {
    puts "Writing the capture flops of [llength $lanes] lanes"
    set capture [open $out/capture.tsv w]
    puts $capture "lane\tpin\tflop\tdata_early\tdata_late\tclock_early\tclock_late\tsetup_slack\thold_slack"
    foreach lane $lanes {
        foreach pin [get_pins "$lane/adc_data* $lane/lane_rst_n"] {
            set reached 0
            foreach data [get_fanout -from $pin -endpoints_only -flat] {
                if {[get_property $data direction] ne "input" || [get_property $data is_hierarchical]} continue
                set flop [get_cells -of_objects $data]
                set clock [get_pins -of_objects $flop -filter "is_register_clock == 1"]
                puts $capture [join [list $lane [get_full_name $pin] [get_full_name $flop] \
                    {*}[arrivals $data any] {*}[arrivals $clock rise] \
                    [get_property $data slack_max] [get_property $data slack_min]] \t]
                incr reached
            }
            if {!$reached} {
                puts $capture [join [list $lane [get_full_name $pin] {}] \t]
            }
        }
    }
    close $capture
}

# Write the clock arrival at every flop and at the lanes' clock pins, with the tree propagated
# A lane's clock pin is timed at the first cells that its port net reaches inside the lane.
# In capture the SRAMs are listed too, since scan_clk reaches every domain and macro at once.
if {!$propagated} {
    set_propagated_clock [all_clocks]
    set propagated 1
}
puts "Writing the clock arrival at every flop"
set sinks [open $out/clock_sinks.tsv w]
puts $sinks "clock\tpin\tearly\tlate\tkind"
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        set kind flop
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            if {$mode ne "capture"} continue
            set kind macro
        }
        puts $sinks [join [list $name [get_full_name $pin] {*}[arrivals $pin rise] $kind] \t]
    }
}
close $sinks
if {$mode eq "capture"} {
    puts "Wrote $out"
    exit
}
set lane_pins [open $out/lane_pins.tsv w]
puts $lane_pins "lane\tpin\tearly\tlate"
foreach lane $lanes {
    foreach name {core_clk lane_clk} {
        set first {}
        foreach load [get_pins -of_objects [get_nets $lane/$name] -filter "direction == input"] {
            if {[get_property $load is_hierarchical]} continue
            set times [arrivals $load rise]
            if {[llength $times] && ($first eq "" || [lindex $times 1] < [lindex $first 1])} {
                set first $times
            }
        }
        puts $lane_pins [join [list $lane $name {*}$first] \t]
    }
}
close $lane_pins
puts "Wrote $out"
