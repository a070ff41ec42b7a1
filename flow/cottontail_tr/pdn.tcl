# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay out the bumps as a checkerboard of 25 um by 50 um, centred on the die, so that each rail has
# bumps 50 um apart in a row and both rails reach each edge
# Straps of each rail repeat every 10 um on M8 and M9. A 16 um pad then lands on one strap of its
# net, or on two where the bump sits midway between them.
set bump_pitch 50.0
set bump_pad 16.0
set bump_edge [expr {$bump_pad / 2 + 1.0}]
set bump_origin {}
set bump_counts {}
foreach size [list $die_width $die_height] step [list [expr {$bump_pitch / 2}] $bump_pitch] {
    set count [expr {int(($size - 2 * $bump_edge) / $step) + 1}]
    lappend bump_counts $count
    lappend bump_origin [expr {($size - ($count - 1) * $step) / 2}]
}
set strap_pitch 10.0
set strap_width 1.8
set bumps {}
for {set row 0} {$row < [lindex $bump_counts 1]} {incr row} {
    for {set column 0} {$column < [lindex $bump_counts 0]} {incr column} {
        set x [expr {[lindex $bump_origin 0] + $column * $bump_pitch / 2}]
        set y [expr {[lindex $bump_origin 1] + $row * $bump_pitch}]
        lappend bumps [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
    }
}

# Put a VDD strap half a strap pitch east of the first bump column, so that every pad lands on or
# straddles straps of its own net, and start each mesh layer with whichever net comes first in the core
set core_box [$block getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu)}]
proc first_strap {vdd_centre start} {
    global strap_pitch
    set offset [expr {fmod($vdd_centre - $start, $strap_pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $strap_pitch}]
    }
    if {$offset >= $strap_pitch / 2} {
        return [list GROUND [expr {$offset - $strap_pitch / 2}]]
    }
    list POWER $offset
}
lassign [first_strap [expr {[lindex $bump_origin 0] + $strap_pitch / 2}] $core_x] m9_first m9_offset
lassign [first_strap [expr {[lindex $bump_origin 1] + $strap_pitch / 2}] $core_y] m8_first m8_offset
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# Centre the M5 straps on the core, so that no rail runs more than half a pitch past its last strap
set core_width [expr {([$core_box xMax] - [$core_box xMin]) / double($dbu)}]
# A pair of M5 straps every 5.4 um feeds the rails from no more than 2.7 um away. The transmit
# stages draw up to 1 mW in a 10 um square of the corridor, and with a pair every 10.8 um the
# rails there dropped 2.4% of the supply, against the top's 2%.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset [expr {fmod($core_width - $m5_width - $m5_spacing, $m5_pitch) / 2}]

# Build the standard-cell grid with its rails, M5 straps and the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $m8_offset -starts_with $m8_first -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $m9_offset -starts_with $m9_first -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the cuts of V6 and V8 wider than pdngen would, to meet the spacing of the deck
# Split the M5 to M8 stacks into single cuts on M6 and M7, stacked at the same points
# As one array under a 1.8 um M8 strap, each stack drew a 1.77 um M6 pad that broke M6.W.2.
# Split on M6 alone, the V7 array over the single V6 cuts had no M7 enclosure (V7.M7.EN.1).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -split_cuts {M6 0.156 M7 0.156}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the lanes' M5 and M6 pins to M8 through M7 straps over each lane
# The halo ends the core's M5 straps 1 um below each lane, so that a strap that meets a lane's
# south edge at one of its ADC pins leaves room for the pin's wire. Ending at the edge, 14
# of them broke the M5 spacing rule.
define_pdn_grid -macro -name lane -cells tr_lane -voltage_domains CORE -starts_with POWER -halo {0 1.0 0 0}
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch 0.078 -split_cuts {M6 0.156 M7 0.156}

# Join the SRAMs' M4 pins to M8 through dense M5 straps over each SRAM
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -starts_with POWER -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -split_cuts {M6 0.156 M7 0.156}

pdngen -failed_via_report $build_dir/floorplan/failed_vias.rpt

# Check that each supply is in one piece and reaches every macro
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/floorplan/grid_$net.rpt
}

source $::env(FLOW_DIR)/cottontail_tr/bumps.tcl
