# Lane floorplan

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

# Read the netlist
read_lefs
read_libraries SS
read_verilog $::env(NETLIST)
link_design -hier $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core from the cell area, each flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [scan_twin $inst]
    if {$master eq ""} {
        set master [$inst getMaster]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_height 0.27
set site_width 0.054
set core_width [expr {sqrt($cell_area / $start_utilization / $aspect_ratio)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($cell_area / $start_utilization / $core_width / $row_height) * $row_height}]
puts [format "Outline: %.1f um2 of cells with scan, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

# Make the die, rows and tracks
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Place the ADC pins along the south edge in sample order, clock and reset mid-way
proc port_bits {name} {
    lsort -dictionary [lmap port [get_ports $name\[*\]] { get_full_name $port }]
}
set south [concat [lrange [port_bits adc_data] 0 47] lane_rst_n lane_clk [lrange [port_bits adc_data] 48 end]]
set pitch [expr {$core_width / [llength $south]}]
set x [expr {$die_margin + $pitch / 2}]
foreach port $south {
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# Place each column's raw and interpolated sample pins above that column on the north edge
set columns 16
set slot [expr {$core_width / $columns}]
set raw_bits [port_bits raw_data]
set sample_bits [port_bits smp_data]
for {set column 0} {$column < $columns} {incr column} {
    set ports [concat [lrange $raw_bits [expr {6 * $column}] [expr {6 * $column + 5}]] \
                      [lrange $sample_bits [expr {7 * $column}] [expr {7 * $column + 6}]]]
    set step [expr {$slot / [llength $ports]}]
    set x [expr {$die_margin + $column * $slot + $step / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# Put core_clk mid-way along the north edge
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Put the boundary samples on the side edges and the other core-side ports north
set west [get_ports {bnd_raw_out[*] bnd_smp_in[*] bnd_par_in}]
set east [get_ports {bnd_raw_in[*] bnd_smp_out[*] bnd_par_out}]
set north [get_ports {fd_* err_* ctl_* stat_* core_rst_n scan_*}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Replace the flops by scan flops
swap_scan_flops

# Save the stage
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
