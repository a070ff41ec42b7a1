# Top floorplan

source [file dirname [info script]]/design.tcl
read_lefs
read_libraries SS
read_verilog $::env(TOP_NETLIST)
link_design -hier $design
read_sdc $::env(TOP_SDC)
file mkdir $build_dir/floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc width_of {master} {
    global dbu
    expr {[$master getWidth] / double($dbu)}
}

proc height_of {master} {
    global dbu
    expr {[$master getHeight] / double($dbu)}
}

# Round up to whole sites or rows
proc sites {length} {
    global site_width
    expr {int(ceil($length / $site_width - 1e-6))}
}

proc rows {length} {
    global row_height
    expr {int(ceil($length / $row_height - 1e-6))}
}

# Find the lanes
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tr_lane"} {
        error "u_lane$lane is not an instance of tr_lane"
    }
    lappend lanes $inst
}
set lane_master [[lindex $lanes 0] getMaster]

# Find the SRAMs by master, in the order of their index
proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
set capture_rams [instances_of fakeram_256x64]
set trace_rams [instances_of fakeram7_256x32]
if {[llength $capture_rams] != 12 || [llength $trace_rams] != 1} {
    error "expected 12 capture RAMs and 1 trace RAM, found [llength $capture_rams] and [llength $trace_rams]"
}
set trace_ram [lindex $trace_rams 0]
set capture_master [$db findMaster fakeram_256x64]

# Step the lanes by whole sites and whole M5 tracks, so that place_macro needs to move no lane
# onto the tracks of its pins and each channel stays within 12 um
proc gcd {a b} {
    expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
set site_dbu [$site getWidth]
set track_dbu [[[ord::get_db_tech] findLayer M5] getPitch]
set step_sites [expr {$track_dbu / [gcd $site_dbu $track_dbu]}]

# Size the floorplan, south to north in whole placement rows
# The 5 um margins are rounded up to the lane step and to whole rows.
set margin_x [expr {int(ceil(5.0 / ($step_sites * $site_width))) * $step_sites * $site_width}]
set margin_y [expr {[rows 5.0] * $row_height}]

# Keep rows for the ADC port buffers between the south margin and the lanes
# Taps and rows stay 2 um clear of every macro, so the strip is 2 um of halo over 1.1 um of rows.
set halo 2.0
set buffer_rows [rows [expr {$halo + 1.1}]]
set lane_sites [sites [width_of $lane_master]]
set lane_pitch_sites [expr {int(($lane_sites + 12.0 / $site_width) / $step_sites) * $step_sites}]
set lane_channel_sites [expr {$lane_pitch_sites - $lane_sites}]
set lane_channel [expr {$lane_channel_sites * $site_width}]
set lane_rows [rows [height_of $lane_master]]
set channel_rows [expr {int(12.0 / $row_height)}]
set sram_rows [rows [height_of $capture_master]]
set corridor_rows [rows 30.0]
set strip_rows [rows 25.0]
set core_rows [expr {$buffer_rows + $lane_rows + $channel_rows + $sram_rows + $corridor_rows + $strip_rows}]
set core_sites [expr {8 * $lane_sites + 7 * $lane_channel_sites}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set lane_bottom [expr {$margin_y + $buffer_rows * $row_height}]
set lane_top [expr {$lane_bottom + $lane_rows * $row_height}]
set sram_bottom [expr {$lane_top + $channel_rows * $row_height}]
set sram_top [expr {$sram_bottom + $sram_rows * $row_height}]
set corridor_top [expr {$sram_top + $corridor_rows * $row_height}]
set centre [expr {$die_width / 2.0}]
puts [format "Floorplan: die %.3f x %.3f um, lanes %d x %d sites, channels %.3f um" \
    $die_width $die_height $lane_sites $lane_rows $lane_channel]
puts [format "Floorplan: lane row to %.3f, SRAM row %.3f to %.3f, corridor to %.3f, output strip to %.3f" \
    $lane_top $sram_bottom $sram_top $corridor_top [expr {$die_height - $margin_y}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# Keep the top of the corridor in the database for placement
odb::dbDoubleProperty_create $block corridor_top $corridor_top

# Place the lanes west to east along the south edge
proc lane_x {lane} {
    global margin_x lane_pitch_sites site_width
    expr {$margin_x + $lane * $lane_pitch_sites * $site_width}
}
for {set lane 0} {$lane < 8} {incr lane} {
    place_macro -macro_name u_lane$lane -location [list [lane_x $lane] $lane_bottom] -orientation R0
}

# Centre each capture RAM over the lane pins of the raw bits it stores
# RAM j holds bits 64j+63 to 64j of the 768-bit raw word, and lane i drives bits 96i+95 to 96i.
proc raw_pin_x {bit} {
    global lane_master dbu
    set pin [$lane_master findMTerm "raw_data\[$bit\]"]
    if {$pin eq "NULL"} {
        error "tr_lane has no pin raw_data\[$bit\]"
    }
    set box [$pin getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}
set capture_centres {}
for {set ram 0} {$ram < 12} {incr ram} {
    set sum 0.0
    for {set bit [expr {64 * $ram}]} {$bit < 64 * ($ram + 1)} {incr bit} {
        set sum [expr {$sum + [lane_x [expr {$bit / 96}]] + [raw_pin_x [expr {$bit % 96}]]}]
    }
    lappend capture_centres [expr {$sum / 64}]
}

# Turn the RAMs so that their pins face the middle of the die, where the capture control and the
# read path to the AHB port sit. R180 and MX also put clk, control and write data at the south
# end, next to the clock trunk and the capture registers in the channel above the lanes.
set capture_width [width_of $capture_master]
set macro_row {}
foreach name $capture_rams ram_centre $capture_centres {
    if {$ram_centre < $centre} {
        set orientation R180
    } else {
        set orientation MX
    }
    set x [expr {$margin_x + [sites [expr {$ram_centre - $capture_width / 2 - $margin_x}]] * $site_width}]
    place_macro -macro_name $name -location [list $x $sram_bottom] -orientation $orientation
    lappend macro_row $name
}

# Put the trace RAM just west of the centre line, its pins facing the loop logic east of it
set trace_master [[$block findInst $trace_ram] getMaster]
set trace_gap 3.0
set x [expr {$margin_x + [sites [expr {$centre - $trace_gap - [width_of $trace_master] - $margin_x}]] * $site_width}]
place_macro -macro_name $trace_ram -location [list $x $sram_bottom] -orientation R180
lappend macro_row $trace_ram

# Check the SRAM row: open ground in front of every pin edge, and every other gap either a
# channel of at most 12 um or open
proc pin_side {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
set edges {}
foreach name $macro_row {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $name [pin_side $inst]]
}
set edges [lsort -real -index 0 $edges]
set channels {}
set previous {}
foreach edge $edges {
    if {$previous ne ""} {
        lassign $previous - west_end west_name west_pins
        lassign $edge east_start - east_name east_pins
        set gap [expr {$east_start - $west_end}]
        puts [format "SRAM row: %-40s to %-40s gap %6.2f um" $west_name $east_name $gap]
        if {$gap <= 12.0 && ($west_pins eq "east" || $east_pins eq "west")} {
            error [format "the pins of %s face a gap of %.2f um" [expr {$west_pins eq "east" ? $west_name : $east_name}] $gap]
        }
        if {$gap <= 12.0} {
            lappend channels [list $west_end $east_start]
        }
    }
    set previous $edge
}

# Fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Swap the flops for their scan twins before taps and rows take their room
source $::env(FLOW_DIR)/tr_lane/scan.tcl
swap_scan_flops

# Cut the rows around the macros and place the taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Keep global placement out of the channels between lanes and between SRAMs
# Soft blockages still let repair and clock buffers in, and keep the channel mouths free of logic.
for {set lane 0} {$lane < 7} {incr lane} {
    set west [expr {[lane_x $lane] + $lane_sites * $site_width}]
    create_blockage -soft -region [list $west $lane_bottom [lane_x [expr {$lane + 1}]] $lane_top]
}

# Buffer each ADC, lane clock and lane reset port in the strip, straight under its lane pin
# The port, its buffer and the lane pin stand in one line, so that the data and the clock of
# a lane take the same short way and the capture window at the pins holds. The buffers are
# fixed in place and kept from repair.
proc on_lane_south_edge {iterm} {
    set inst [$iterm getInst]
    expr {[[$inst getMaster] getName] eq "tr_lane" && [[[$iterm getMTerm] getBBox] yMin] == 0}
}
set strip_row ""
foreach row [$block getRows] {
    lassign [$row getOrigin] - row_y
    if {$row_y < round($lane_bottom * $dbu) && ($strip_row eq "" || $row_y > [lindex [$strip_row getOrigin] 1])} {
        set row_height_dbu [[$row getSite] getHeight]
        if {$row_y + $row_height_dbu <= round(($lane_bottom - $halo) * $dbu)} {
            set strip_row $row
        }
    }
}
if {$strip_row eq ""} {
    error "no row lies in the strip under the lanes"
}
lassign [$strip_row getOrigin] row_x row_y
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
        lappend occupied [list [$box xMin] [$box xMax]]
    }
}
proc free_x {x width} {
    global occupied site_dbu
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $occupied {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {$high + (($site_dbu - ($high % $site_dbu)) % $site_dbu)}]
                set moved 1
            }
        }
    }
    return $x
}
set adc_buffers 0
foreach inst $lanes {
    lassign [$inst getLocation] lane_x0 -
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || ![on_lane_south_edge $iterm]} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set port [lindex [$net getBTerms] 0]
        set base [regsub -all {[][]} [$port getName] _]
        set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
            -buffer_name port_buffer_$base -net_name port_net_$base]
        set buffer [$block findInst [get_full_name $buffer]]
        set width [[$buffer getMaster] getWidth]
        set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site_dbu) * $site_dbu}]
        set x [free_x $x $width]
        $buffer setOrient [$strip_row getOrient]
        $buffer setLocation $x $row_y
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
        lappend occupied [list $x [expr {$x + $width}]]
        incr adc_buffers
    }
}
puts "Port buffers: $adc_buffers ADC, lane clock and lane reset ports buffered in the strip under the lanes"

# Keep global placement out of the rest of the strip
create_blockage -soft -region [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$lane_bottom - $halo}]]
foreach channel $channels {
    create_blockage -soft -region [list [lindex $channel 0] $sram_bottom [lindex $channel 1] $sram_top]
}

# Keep global placement from under the SRAMs in the channel above the lanes
foreach name $capture_rams {
    set box [[$block findInst $name] getBBox]
    create_blockage -soft -region [list [expr {[$box xMin] / double($dbu)}] $lane_top \
        [expr {[$box xMax] / double($dbu)}] $sram_bottom]
}

source $::env(FLOW_DIR)/cottontail_tr/pins.tcl
source $::env(FLOW_DIR)/cottontail_tr/pdn.tcl

save_stage floorplan
