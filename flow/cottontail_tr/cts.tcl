# Top clock trees

source [file dirname [info script]]/stage.tcl
open_corners place 0
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net before the tree is built
# The tree builder puts SRAMs and lanes on one macro tree and clocks the SRAMs far
# from the registers that drive them, which costs hundreds of hold buffers.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
}
puts "Clock tree: [llength $srams] SRAM clock pins taken off their net"

# Find the clock mux behind a clock port
proc clock_mux_of {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set cells [lsort -unique [lmap iterm [$net getITerms] { $iterm getInst }]]
    if {[llength $cells] != 1} {
        error "$port drives [llength $cells] cells, not its clock mux alone"
    }
    lindex $cells 0
}

# Move the core_clk and hclk muxes next to their ports
# Global placement puts each mux at the middle of its thousands of registers, and the
# port's weak driver then takes 100 ps and the mux 400 ps on the long wire at SS.
set core [$block getCoreArea]
set clock_muxes {}
foreach port {core_clk hclk} {
    set mux [clock_mux_of $port]
    dict set clock_muxes $port $mux
    lassign [[$block findBTerm $port] getFirstPinLocation] - x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
    $mux setLocation $x $y
    puts [format "Clock tree: %s mux %s moved to (%.2f %.2f)" $port [$mux getName] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# Find the driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Find the mux inputs that scan_clk reaches through buffers alone
proc scan_inputs_of {mux} {
    global block
    set port_net [[$block findBTerm scan_clk] getNet]
    set found {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {$net ne $port_net} {
            set driver [driver_of $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq $port_net} {
            lappend found $iterm
        }
    }
    if {![llength $found]} {
        error "scan_clk reaches [$mux getName] through more than buffers"
    }
    return $found
}

proc scan_input_of {mux} {
    [lindex [scan_inputs_of $mux] 0] getNet
}

# Drive the scan inputs of each clock mux from a clock buffer beside it
# scan_clk comes from the west edge on one long net to both muxes. Its slow edge made the
# core_clk mux take 260 ps in shift at FF, with its two scan arcs 190 ps apart, which the
# copies of the core_clk branches to the lanes could not follow.
set dbu [$block getDbUnitsPerMicron]
set scan_mux_buffers {}
set scan_repeaters {}
set scan_repeater_pitch 100.0
foreach port {core_clk hclk} {
    set mux [dict get $clock_muxes $port]

    # Join the mux's scan inputs on the net whose driver lies nearest to it
    # The placement's repair can hang them on buffers of scan_clk some 140 um apart, and the
    # two arcs then shifted the core_clk tree apart by enough for 8,000 hold buffers.
    lassign [$mux getLocation] x y
    set net ""
    set nearest 1e30
    foreach iterm [scan_inputs_of $mux] {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x0 y0
        if {abs($x - $x0) + abs($y - $y0) < $nearest} {
            set net [$iterm getNet]
            set nearest [expr {abs($x - $x0) + abs($y - $y0)}]
        }
    }
    if {$net eq ""} {
        set net [scan_input_of $mux]
    }
    foreach iterm [scan_inputs_of $mux] {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $mux} {
            lappend pins [get_pins "[$mux getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_mux_buffer_$port -net_name scan_mux_$port]
    lappend scan_mux_buffers [$block findInst [get_full_name $buffer]]
    puts "Scan clock: [llength $pins] scan inputs of the $port mux driven by [get_full_name $buffer]"

    # Repeat the wire to the buffer every 100 um
    # The mux moved from where placement buffered scan_clk for it. Left alone, the last 390 um
    # to the hclk mux took 600 ps in shift at SS, and the hclk registers then shifted 210 to
    # 340 ps after the core_clk registers, which hold repair had to pad.
    set source [driver_of $net]
    if {$source eq ""} continue
    lassign [$source getLocation] x0 y0
    set length [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    set count [expr {max(0, int(ceil($length / $scan_repeater_pitch)) - 1)}]
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / ($count + 1)}]
        set location [list [expr {($x0 + $share * ($x - $x0)) / double($dbu)}] [expr {($y0 + $share * ($y - $y0)) / double($dbu)}]]
        set repeater [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [get_full_name $buffer]/A] -location $location \
            -buffer_name scan_mux_buffer_${port}_repeater -net_name scan_mux_${port}_repeater]
        lappend scan_repeaters [$block findInst [get_full_name $repeater]]
    }
    puts [format "Scan clock: %d repeaters on the %.0f um to the %s mux" $count $length $port]
}
detailed_placement

# Build the trees on M5 and above with strong LVT buffers, balanced against the lanes'
# clock latency from their views
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer {*}[clock_tree_options]

# Join the loads of a port straight to it again, removing the tree buffers between them
# A port buffer that the floorplan fixed in place stays next to the port, and the loads are
# joined to its output.
proc unbuffer_port {port} {
    global block
    set port_net [[$block findBTerm $port] getNet]
    set kept ""
    set buffers {}
    set sinks {}
    set nets [list $port_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] && [string match port_buffer_* [$inst getName]]} {
                set kept $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    set sink_net $port_net
    if {$kept ne ""} {
        $kept setDoNotTouch 0
        set sink_net [[$kept findITerm Y] getNet]
        [$kept findITerm A] disconnect
        [$kept findITerm A] connect $port_net
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $sink_net
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$net ne $sink_net} {
            odb::dbNet_destroy $net
        }
    }
    if {$kept ne ""} {
        $kept setDoNotTouch 1
    }
    puts "Clock tree: $port joined to [llength $sinks] pins through [expr {$kept eq "" ? "no" : "its"}] port buffer, [llength $buffers] buffers removed"
}

# Take the tree buffers off the lane clocks again
# Each lane clock runs a few microns from its port through its port buffer to its lane pin,
# beside the ADC data that is timed against the port. The tree builder leads the clock
# round the lane to buffers of its own, which delayed the lane's capture window by 90 ps.
for {set lane 0} {$lane < 8} {incr lane} {
    unbuffer_port "lane_clk\[$lane\]"
}

# Take the tree buffers off the clock ports too, whose only load is the mux beside them
# The builder puts three buffers in series there, 45 ps at SS that count against the 350 ps
# of the lanes' core_clk pins. Each clock port gets one strong buffer below instead.
unbuffer_port core_clk
unbuffer_port hclk

# Give each input port that meets logic a buffer of its own, a strong one for the clocks
# The ADC, lane clock and lane reset ports have theirs from the floorplan.
set dbu [$block getDbUnitsPerMicron]
set buffered {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL"} continue
    # Only a buffer that the repairs keep counts, one marked so or on a marked net: the
    # reset ports lost theirs when the repair after the tree took out a repair buffer.
    set logic 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kept [expr {[$inst isDoNotTouch] || [$net isDoNotTouch]}]
        if {![string match BUF* [[$inst getMaster] getName]] || !$kept} {
            set logic 1
        }
    }
    if {!$logic} continue
    set name [$port getName]
    set master [expr {$name in {core_clk hclk} ? $clock_buffer : $port_buffer}]
    lassign [$port getFirstPinLocation] - x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
    set base [regsub -all {[][]} $name _]
    set buffer [insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_ports $name]] -location [list $x $y] \
        -buffer_name port_buffer_$base -net_name port_net_$base]
    lappend buffered $name

    # Keep the buffer from later repairs, which took seven of them out again
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
}
detailed_placement
puts "Port buffers: [llength $buffered] ports buffered, such as [lrange $buffered 0 7]"

# Find the ungated leaves of a tree, the nets that drive register clock pins and are
# reached from the root through buffers and inverters alone
proc ungated_leaves {root_name} {
    global block
    set leaves {}
    set names [list $root_name]
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$block findNet $name]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend names [[$output getNet] getName]
                }
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Give the driver location of a net
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# Hang each SRAM on the register tree through a buffer of its own, a copy of the leaf buffer
# nearest to its clock pin driven from the same net
# Joined straight to a leaf net, an SRAM pin 50 um from the leaf buffer slowed the clock edge
# at that leaf's far registers past the 60 ps that sign-off allows at TT.
set leaves {}
set count 0
set sram_buffers {}
foreach sram $srams {
    lassign $sram inst root_name
    if {![dict exists $leaves $root_name]} {
        dict set leaves $root_name [ungated_leaves $root_name]
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach net [dict get $leaves $root_name] {
        set location [driver_location $net]
        if {$location eq ""} continue
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of $root_name for [$inst getName]"
    }
    set leaf_buffer [[lindex [lmap iterm [$best getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {min(max(int($pin_x), [$core xMin]), [$core xMax])}] \
        [expr {min(max(int($pin_y), [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [$inst getName] $buffer
    puts [format "Clock tree: %s hangs on a copy of %s, %.1f um from it" [$inst getName] [$leaf_buffer getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr count
}

# Clock the lanes' scan_clk pins through copies of the core_clk branches to their core_clk pins
# In shift, each lane clocks its registers from its scan_clk pin and the top clocks its own
# through the core_clk tree. Fed straight from the port, the lanes launched 1.5 ns ahead of
# the top's registers at SS and missed hold on every path into the top by up to 750 ps.
# Remove the buffers that drive nothing once a load has left their net
proc remove_unloaded {net} {
    global block
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set core_mux [dict get $clock_muxes core_clk]
set core_root [[$core_mux findITerm Y] getNet]
set scan_net [scan_input_of $core_mux]
set twins {}
for {set lane 0} {$lane < 8} {incr lane} {
    set inst [$block findInst u_lane$lane]
    set branch {}
    set net [[$inst findITerm core_clk] getNet]
    while {$net ne $core_root} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "the core_clk branch to u_lane$lane holds more than buffers"
        }
        set branch [linsert $branch 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    set input $scan_net
    foreach buffer $branch {
        if {![dict exists $twins $buffer]} {
            set count [dict size $twins]
            set twin [odb::dbInst_create $block [$buffer getMaster] scan_clock_buffer_$count]
            set output [odb::dbNet_create $block scan_clock_$count]
            $output setSigType CLOCK
            [$twin findITerm A] connect $input
            [$twin findITerm Y] connect $output
            $twin setLocation {*}[$buffer getLocation]
            $twin setPlacementStatus PLACED
            dict set twins $buffer $output
        }
        set input [dict get $twins $buffer]
    }
    set pin [$inst findITerm scan_clk]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $input
    remove_unloaded $old
}
puts "Scan clock: [dict size $twins] buffers copy the core_clk branches to the lanes' scan_clk pins"

global_connect
detailed_placement

# Time against the built trees in both modes, with the port budgets counted from the mean arrival
read_modes
estimate_parasitics -placement

# Delay the root of the copies until the lanes' scan_clk pins lead their core_clk pins by
# little in shift, averaged over both corners
# The copies skip the core_clk mux and drive lighter loads, so they first lead by about 115 ps
# at SS and 100 ps at FF. Buffers take back more of that at SS than at FF, and the average
# leaves the lanes a little late at SS and a little early at FF.
proc scan_clock_lead {} {
    global timing_corners
    set leads {}
    foreach corner $timing_corners {
        for {set lane 0} {$lane < 8} {incr lane} {
            lassign [rise_arrival u_lane$lane/scan_clk shift_$corner] - scan
            lassign [rise_arrival u_lane$lane/core_clk shift_$corner] - core
            lappend leads [expr {$core - $scan}]
        }
    }
    expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}
}

set delays 0
while {[set lead [scan_clock_lead]] > $scan_clock_lead_limit && $delays < 12} {
    insert_buffer -buffer_cell $scan_delay_buffer -load_pins [get_pins scan_clock_buffer_0/A] \
        -buffer_name scan_clock_delay_$delays -net_name scan_clock_delay_$delays
    estimate_parasitics -placement
    incr delays
}
puts [format "Scan clock: %d delay buffers at the root, lanes' scan_clk pins lead by %.1f ps on average" $delays $lead]
detailed_placement
estimate_parasitics -placement

# Delay the scan clock into the hclk mux until the hclk registers shift on nearly the same
# edge as the core_clk registers, averaged over both corners
# In shift both trees carry scan_clk, and the hclk tree is about 250 ps shorter at SS, which
# cost hold buffers on every path between the bus slave and the core side.
proc register_clock_pins {clock step} {
    set pins {}
    set index 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
        if {[incr index] % $step == 0} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc shift_lag {early_pins late_pins} {
    global timing_corners
    set lags {}
    foreach corner $timing_corners {
        lassign [arrival_spread $early_pins shift_$corner] - early
        lassign [arrival_spread $late_pins shift_$corner] - late
        lappend lags [expr {$late - $early}]
    }
    expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}
}

set hclk_pins [register_clock_pins hclk 1]
set core_pins [register_clock_pins core_clk 20]
set hclk_delays {}
while {[set lag [shift_lag $hclk_pins $core_pins]] > $scan_clock_lead_limit && [llength $hclk_delays] < 24} {
    set count [llength $hclk_delays]
    set buffer [insert_buffer -buffer_cell $scan_delay_buffer -load_pins [get_pins "[[lindex $scan_mux_buffers 1] getName]/A"] \
        -buffer_name hclk_scan_delay_$count -net_name hclk_scan_delay_$count]
    lappend hclk_delays [$block findInst [get_full_name $buffer]]
    estimate_parasitics -placement
}
puts [format "Scan clock: %d delay buffers ahead of the hclk mux, hclk registers lead the core_clk registers by %.1f ps on average in shift" \
    [llength $hclk_delays] $lag]
detailed_placement
estimate_parasitics -placement

# Clock each SRAM ahead of the registers that write it
# The SRAMs ask 50 ps of hold at every corner, which cost about 800 data pins some 30 ps of
# hold buffers each at FF. Each SRAM's clock buffer moves up its branch until the clock pin
# leads by that much at FF. The writes into the SRAMs have over 180 ps of setup to give.
# Where no cell of the branch lies within 60 um of the SRAM's buffer, a tap buffer beside
# the branch's nearest cell drives the long wire instead. Four SRAMs joined straight to one
# branch 23 to 170 um away once clocked the transmit bus's second stage 30 ps late, past the
# port registers' limit.
set sram_clock_lead 50.0
set sram_clock_reach 60.0

# Give the cell of a net nearest to an instance and its distance in microns
proc nearest_on_net {inst net} {
    global dbu
    lassign [$inst getLocation] x0 y0
    set nearest ""
    set best 1e30
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        if {$distance < $best} {
            set nearest [$iterm getInst]
            set best $distance
        }
    }
    list $nearest $best
}

set taps 0
foreach {name buffer} $sram_buffers {
    set pin $name/clk
    set start [lindex [rise_arrival $pin FF] 0]
    set net [[$buffer findITerm A] getNet]
    set joint $buffer
    set lead 0.0
    set levels 0
    while {$lead < $sram_clock_lead} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        lassign [nearest_on_net $buffer $net] nearest distance
        if {$joint eq $buffer && $distance > $sram_clock_reach} {
            set joint [odb::dbInst_create $block [$buffer getMaster] sram_clock_tap_$taps]
            set tap_net [odb::dbNet_create $block sram_tap_$taps]
            $tap_net setSigType CLOCK
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $tap_net
            [$joint findITerm Y] connect $tap_net
            incr taps
        } else {
            [$joint findITerm A] disconnect
        }
        [$joint findITerm A] connect $net
        if {$joint ne $buffer} {
            $joint setLocation {*}[$nearest getLocation]
            $joint setPlacementStatus PLACED
        }
        estimate_parasitics -placement
        set lead [expr {$start - [lindex [rise_arrival $pin FF] 0]}]
        incr levels
    }
    puts [format "Clock tree: %s clocked %.1f ps earlier at FF from %d levels up%s" $name $lead $levels \
        [expr {$joint eq $buffer ? "" : " through [$joint getName]"}]]
}
global_connect
detailed_placement
estimate_parasitics -placement
report_stage cts_built

# Keep the buffers of the scan clock from the repairs
foreach inst [concat $scan_mux_buffers $scan_repeaters $hclk_delays] {
    $inst setDoNotTouch 1
}

# Repair setup at the slow corner and hold at both corners in both modes, then legalize
repair_timing -setup
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage cts

save_corners cts
