# Top placement

source [file dirname [info script]]/design.tcl
open_stage floorplan

# Bar the cells that synthesis bars, so that repair adds none of them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Estimate wires from the extraction rules on the later stages' routing layers, as they do
# With the platform's value for signal wires, 32.3 ohm/um where the routed bus extracted at
# 16 to 21, the repairs here buffered the top for slower wires than it gets, and the later
# repairs took few of those buffers out again.
source $::env(FLOW_DIR)/common.tcl
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
set_routing_layers -signal M2-M7 -clock M5-M7
estimate_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Read the floorplan back from the lanes and the core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set lane_boxes {}
for {set lane 0} {$lane < 8} {incr lane} {
    set box [[$block findInst u_lane$lane] getBBox]
    lappend lane_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set lane_top [lindex $lane_boxes 0 3]
set sram_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set sram_top [expr {max($sram_top, [microns [[$inst getBBox] yMax]])}]
    }
}
set corridor_top [[odb::dbDoubleProperty_find $block corridor_top] getValue]
set core_top [microns [$core yMax]]

# Walk the netlist across cells, counting the registers that a walk passes
# Nets of more than 64 loads, such as clocks, resets and the scan enable, are not followed.
proc is_register {inst} {
    expr {[[$inst getMaster] isSequential]}
}

proc followed {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    expr {[llength [$net getITerms]] <= 65}
}

proc cone {start_nets direction max_registers} {
    set seen [dict create]
    set queue {}
    foreach net $start_nets {
        lappend queue [list $net 0]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net registers
        if {![followed $net]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set here $registers
            if {$direction eq "forward"} {
                if {![$iterm isInputSignal]} continue
                if {[is_register $inst]} {
                    if {[[$iterm getMTerm] getName] ne "D"} continue
                    incr here
                }
            } else {
                if {![$iterm isOutputSignal]} continue
                if {[is_register $inst]} {
                    incr here
                }
            }
            if {$here > $max_registers} continue
            if {[dict exists $seen $inst] && [dict get $seen $inst] <= $here} continue
            dict set seen $inst $here
            foreach next [$inst getITerms] {
                if {[$next getSigType] ne "SIGNAL"} continue
                if {$direction eq "forward" && [$next isOutputSignal]} {
                    lappend queue [list [$next getNet] $here]
                }
                if {$direction eq "backward" && [$next isInputSignal]} {
                    if {[is_register $inst] && [[$next getMTerm] getName] ne "D"} continue
                    lappend queue [list [$next getNet] $here]
                }
            }
        }
    }
    dict keys $seen
}

# Give the register that drives a net, looking through buffers and inverters
proc driving_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_register $driver]} {
            return $driver
        }
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
            set iterm
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc lane_pin_nets {pattern} {
    global block
    set nets {}
    for {set lane 0} {$lane < 8} {incr lane} {
        foreach iterm [[$block findInst u_lane$lane] getITerms] {
            if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    lsort -unique $nets
}

# Hold a group of cells in a box during global placement, other cells may share it
proc guide {name cells box} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "Guide %-16s %5d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $cells] {*}$box]
}

# Guide the loop logic to the centre, north of lanes 3 and 4
# The loop is every cell on a path from the lanes' err_partial pins to their fd_mu pins.
set backward [dict create]
foreach inst [cone [lane_pin_nets fd_*] backward 6] {
    dict set backward $inst 1
}
set loop_cells {}
foreach inst [cone [lane_pin_nets err_partial*] forward 6] {
    if {[dict exists $backward $inst]} {
        lappend loop_cells $inst
    }
}
set loop_west [expr {([lindex $lane_boxes 3 0] + [lindex $lane_boxes 3 2]) / 2}]
set loop_east [expr {([lindex $lane_boxes 4 0] + [lindex $lane_boxes 4 2]) / 2}]
guide loop $loop_cells [list $loop_west $lane_top $loop_east $sram_top]

# Guide the two transmit stages into the corridor, about a third and two thirds of the way across
# Stage 2 drives tx_out, and stage 1 drives stage 2. The outer hops get less wire than the middle
# one, because their 420 ps also hold the setup or the clock-to-output of the register.
set stage_2 {}
set stage_1 {}
for {set bit 0} {$bit < 768} {incr bit} {
    set second [driving_register [[$block findBTerm "tx_out\[$bit\]"] getNet]]
    if {$second eq ""} {
        error "tx_out\[$bit\] is not driven by a register"
    }
    lappend stage_2 $second
    set first [driving_register [[$second findITerm D] getNet]]
    if {$first eq ""} {
        error "the stage 2 register of tx_out\[$bit\] is not driven by a register"
    }
    lappend stage_1 $first
}
set stage_width 60.0
foreach name {transmit_1 transmit_2} cells [list $stage_1 $stage_2] share {0.3 0.7} {
    set stage_x [expr {$share * $die_width}]
    guide $name $cells [list [expr {$stage_x - $stage_width / 2}] $sram_top [expr {$stage_x + $stage_width / 2}] $corridor_top]
}

# Guide each lane's equalizer registers into the output strip above the lane
for {set lane 0} {$lane < 8} {incr lane} {
    set cells {}
    for {set bit [expr {112 * $lane}]} {$bit < 112 * ($lane + 1)} {incr bit} {
        set register [driving_register [[$block findBTerm "eq_data\[$bit\]"] getNet]]
        if {$register eq ""} {
            error "eq_data\[$bit\] is not driven by a register"
        }
        lappend cells $register
    }
    lassign [lindex $lane_boxes $lane] west bottom east top
    guide equalizer_$lane $cells [list $west $corridor_top $east $core_top]
}

# Place without timing, stitch the scan chains by location, then place again for timing
source $::env(FLOW_DIR)/tr_lane/scan.tcl
global_placement -density 0.6 -skip_io
stitch_scan_chains {core_clk {32 33 34 35 36 37 38} hclk {39}}

# Plan the transmit bus with a repeater every 150 um or less and one beside each pin
# Left to the repairs, each stage of some 300 um got about five buffers, most of them from the
# timed placement. Two repeaters a stage keep the slew under 170 ps on the estimated wires and
# the delay well inside each stage's budget.
set repeater_cell BUFx4f_ASAP7_75t_L
set repeater_pitch 150.0
set pin_offset 5.0

# Repeat the input stage every 100 um, which gives it a repeater more than the others
# Its input delay counts from the early clock of a register near the mean arrival, while its
# own register takes the late clock, about 80 ps after that at SS. With two strong repeaters
# its fastest bits kept 3.9 ps of hold in the flow and sign-off read -5.3 ps at tx_in[713].
set input_repeater_pitch 100.0
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

proc location_of {inst} {
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

proc pin_location {port} {
    global core_box
    lassign [$port getFirstPinLocation] - x y
    lassign $core_box x0 y0 x1 y1
    list [expr {min(max([microns $x], $x0), $x1)}] [expr {min(max([microns $y], $y0), $y1)}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Give the cell that drives a net, looking through the repeaters
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match transmit_repeater* [$inst getName]]} {
            return [driver_of [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    error "net [$net getName] has no driving cell"
}

# Move each stage's inverter beside its register, and give the three stages of a bit as the net
# that each starts on, where it starts and ends, and which end has a repeater beside its pin
proc transmit_stages {bit} {
    global block stage_1 stage_2
    set first [lindex $stage_1 $bit]
    set second [lindex $stage_2 $bit]
    set input [$block findBTerm "tx_in\[$bit\]"]
    set output [$block findBTerm "tx_out\[$bit\]"]
    set middle_inverter [driver_of [[$second findITerm D] getNet]]
    set output_inverter [driver_of [$output getNet]]
    $middle_inverter setLocation {*}[$first getLocation]
    $output_inverter setLocation {*}[$second getLocation]
    list \
        [list [$input getNet] [pin_location $input] [location_of $first] driver] \
        [list [[$middle_inverter findITerm Y] getNet] [location_of $first] [location_of $second] none] \
        [list [[$output_inverter findITerm Y] getNet] [location_of $second] [pin_location $output] load]
}

proc repeater_count {length beside} {
    global repeater_pitch input_repeater_pitch pin_offset
    if {$beside eq "none"} {
        return [expr {max(0, int(ceil($length / $repeater_pitch)) - 1)}]
    }
    set pitch [expr {$beside eq "driver" ? $input_repeater_pitch : $repeater_pitch}]
    expr {max(0, int(ceil(($length - $pin_offset) / $pitch)) - 1) + 1}
}

# Give the shares of the way at which a stage's repeaters stand, evenly spaced but for the one
# beside a pin
proc repeater_shares {count length beside} {
    global pin_offset
    set start 0.0
    set end $length
    set shares {}
    if {$beside eq "driver"} {
        lappend shares [expr {$pin_offset / $length}]
        set start $pin_offset
        incr count -1
    } elseif {$beside eq "load"} {
        set end [expr {$length - $pin_offset}]
        incr count -1
    }
    for {set index 1} {$index <= $count} {incr index} {
        lappend shares [expr {($start + $index * ($end - $start) / ($count + 1)) / $length}]
    }
    if {$beside eq "load"} {
        lappend shares [expr {$end / $length}]
    }
    return $shares
}

# Give the point at a share of the way from one point to another along the corridor
# An input first rises beside its pin and an output runs along the corridor before it falls
# to its pin, which keeps the bus out of the SRAM row, where the clock trunks cross it.
proc point_at {from to share beside} {
    lassign $from x0 y0
    lassign $to x1 y1
    set way [expr {$share * [distance $from $to]}]
    set rise [expr {abs($y1 - $y0)}]
    set run [expr {abs($x1 - $x0)}]
    set up [expr {$y1 >= $y0 ? 1 : -1}]
    set east [expr {$x1 >= $x0 ? 1 : -1}]
    if {$beside eq "driver"} {
        if {$way <= $rise} {
            return [list $x0 [expr {$y0 + $up * $way}]]
        }
        return [list [expr {$x0 + $east * ($way - $rise)}] $y1]
    }
    if {$way <= $run} {
        return [list [expr {$x0 + $east * $way}] $y0]
    }
    list $x1 [expr {$y0 + $up * ($way - $run)}]
}

# Follow the repeaters from a net towards its loads
proc repeaters_on {net} {
    set repeaters {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match transmit_repeater* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $repeaters
        }
        lappend repeaters $next
        set net [[$next findITerm Y] getNet]
    }
}

# Put a stage's repeaters in a chain at the end of its net, each driving the loads of the last
proc insert_repeaters {net from to beside} {
    global repeater_cell
    set length [distance $from $to]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set ports [get_ports -of_objects [get_nets [$net getName]]]
    set inserted {}
    foreach share [repeater_shares [repeater_count $length $beside] $length $beside] {
        if {[llength $ports]} {
            set target [list -net [get_nets -of_objects $ports]]
        } else {
            set target [list -load_pins $loads]
        }
        lappend inserted [insert_buffer -buffer_cell $repeater_cell {*}$target -location [point_at $from $to $share $beside] \
            -buffer_name transmit_repeater -net_name transmit_net]
    }
    return $inserted
}

# Move a stage's repeaters to their shares of the way
proc place_repeaters {net from to beside} {
    global dbu
    set repeaters [repeaters_on $net]
    set length [distance $from $to]
    foreach inst $repeaters share [repeater_shares [llength $repeaters] $length $beside] {
        lassign [point_at $from $to $share $beside] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
}

# Insert the repeaters where the untimed placement put the registers
set repeaters {}
for {set bit 0} {$bit < 768} {incr bit} {
    foreach stage [transmit_stages $bit] {
        lassign $stage net from to beside
        lappend repeaters {*}[insert_repeaters $net $from $to $beside]
    }
}

# Keep the bus's nets from the repairs, whose rules for slew and wire length would buffer them
# every 60 um or so again. Hold repair lifts the mark in the later stages.
set_dont_touch [get_nets -of_objects [concat [get_pins -of_objects $repeaters] \
    [get_pins {u_tx_pipeline.*/D u_tx_pipeline.*/QN}] [get_ports {tx_in[*] tx_out[*]}]]]
puts "Transmit bus: [llength $repeaters] repeaters of $repeater_cell"

# Keep none of the timed placement's own repairs, as in the lane: the repair below buys what
# the estimates ask for
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0

# Release the guides, since buffers that repair adds join the group of their driver and
# would otherwise be pulled back into its box by legalization
foreach group [$block getGroups] {
    set sum_x 0.0
    set sum_y 0.0
    set members [$group getInsts]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $group removeInst $inst
    }
    set count [expr {max(1, [llength $members])}]
    puts [format "Guide %-16s placed around (%.1f %.1f)" [$group getName] \
        [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# Space the repeaters again from where the timed placement put the registers
for {set bit 0} {$bit < 768} {incr bit} {
    foreach stage [transmit_stages $bit] {
        place_repeaters {*}$stage
    }
}

# Repair slew, load and fanout, then setup, and legalize
# Outputs get a slew limit here, so that repair buffers the long wires to the east and north pins.
# Without one, the last buffer of tx_out drives 300 um of wire alone.
set_max_transition 60 [all_outputs]
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Report placed timing at the slow corner with the derates and uncertainty of the constraints
estimate_parasitics -placement
file mkdir $build_dir/place
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $build_dir/place/setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place/hold.rpt
report_tns
report_wns
report_worst_slack -max
report_design_area
foreach clock {core_clk hclk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    foreach path $paths {
        puts [format "Worst setup slack of %s: %.1f ps" $clock [get_property $path slack]]
    }
}

save_stage place

# Judge congestion by a global route of the placed design, which is not kept
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $build_dir/place/congestion.rpt
