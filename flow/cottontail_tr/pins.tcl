# Top pin placement

# Keep the log free of notes on pins snapped to their tracks
suppress_message PPL 70

set die_box [$block getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]

# Give the nearest track of a layer to a position across it
proc nearest_track {layer position} {
    global block dbu tracks
    if {![info exists tracks($layer)]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set grid [$block findTrackGrid $tech_layer]
        if {[$tech_layer getDirection] eq "HORIZONTAL"} {
            set tracks($layer) [$grid getGridY]
        } else {
            set tracks($layer) [$grid getGridX]
        }
    }
    set target [expr {round($position * $dbu)}]
    set low 0
    set high [expr {[llength $tracks($layer)] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $tracks($layer) $middle] < $target} {
            set low $middle
        } else {
            set high $middle
        }
    }
    set best [lindex $tracks($layer) $low]
    if {abs([lindex $tracks($layer) $high] - $target) < abs($best - $target)} {
        set best [lindex $tracks($layer) $high]
    }
    expr {$best / double($dbu)}
}

proc put_pin {port edge position layer} {
    global die_width die_height
    set along [nearest_track $layer $position]
    switch $edge {
        west  { set location [list 0 $along] }
        east  { set location [list $die_width $along] }
        south { set location [list $along 0] }
        north { set location [list $along $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Spread ports evenly over a stretch of an edge, taking the layers in turn
proc spread_pins {ports edge low high layers} {
    set count [llength $ports]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        put_pin $port $edge [expr {$low + ($index + 0.5) * $step}] $layer
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Put each lane's ADC pins straight under the lane's own pins
# The lane's south pins carry adc_data, lane_clk and lane_rst_n. Each top port takes the x and the
# layer of the lane pin that it drives.
# A port buffered in the strip under the lanes is found through its buffer.
proc port_net_of {net} {
    if {[llength [$net getBTerms]] > 0} {
        return $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match port_buffer_* [[$iterm getInst] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return $net
}
foreach inst $lanes {
    set origin [$inst getLocation]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set net [port_net_of $net]
        if {[llength [$net getBTerms]] == 0} continue
        set mterm [$iterm getMTerm]
        if {[[$mterm getBBox] yMin] != 0} continue
        set pin_shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set x [expr {([lindex $origin 0] + ([$pin_shape xMin] + [$pin_shape xMax]) / 2.0) / $dbu}]
        foreach port [$net getBTerms] {
            put_pin [$port getName] south $x [[$pin_shape getTechLayer] getName]
        }
    }
}

# Put the core clock, reset and frequency error south between lanes 3 and 4
set gap_west [expr {[lane_x 3] + $lane_sites * $site_width + 1.0}]
set gap_east [expr {[lane_x 4] - 1.0}]
set south_middle [concat [lrange [bus freq_err 16] 0 7] core_rst_n core_clk [lrange [bus freq_err 16] 8 15]]
spread_pins $south_middle south $gap_west $gap_east {M5}

# Put each lane's equalizer bits on the north edge straight over the lane's sample pins
for {set lane 0} {$lane < 8} {incr lane} {
    set inst [lindex $lanes $lane]
    set origin [$inst getLocation]
    for {set bit 0} {$bit < 112} {incr bit} {
        set mterm [$lane_master findMTerm "smp_data\[$bit\]"]
        set pin_shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set x [expr {([lindex $origin 0] + ([$pin_shape xMin] + [$pin_shape xMax]) / 2.0) / $dbu}]
        put_pin "eq_data\[[expr {112 * $lane + $bit}]\]" north $x M5
    }
}
set gap_west [expr {[lane_x 3] + $lane_sites * $site_width}]
spread_pins {eq_valid eq_skip eq_stuff} north $gap_west [lane_x 4] {M5}

# Put the transmit bus across the SRAM row and the corridor, bit k at the same height on both edges
spread_pins [bus tx_in 768] west $sram_bottom $corridor_top {M4 M6}
spread_pins [bus tx_out 768] east $sram_bottom $corridor_top {M4 M6}

# Put the AHB port on the east edge beside the output strip
set ahb [concat hclk hresetn hsel [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] [bus hprot 4] hready \
    [bus haddr 16] [bus hwdata 32] hreadyout hresp [bus hrdata 32]]
spread_pins $ahb east [expr {$corridor_top + 1.0}] [expr {$die_height - 1.0}] {M4 M6}

# Put scan on the west edge below the transmit bus, each chain's input beside its output
set scan {scan_clk scan_en scan_mode}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan west [expr {$margin_y + 20.0}] [expr {$sram_bottom - 1.0}] {M4 M6}

# Check that every port has a pin
set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced] > 0} {
    error "[llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}
puts "Pins: [llength [$block getBTerms]] ports placed"
