# Lane flow settings

source [file dirname [info script]]/../common.tcl

set design tr_lane
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(LANE_DIR)

# Libraries
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc read_lefs {} {
    global platform cell_lefs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}

proc library_files {corner} {
    global lib_dir
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    return $files
}

proc read_libraries {corner} {
    foreach file [library_files $corner] {
        read_liberty $file
    }
}

# Load several corners into one session, the slow one first
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [library_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# Cells that the platform bars, and flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Floorplan
set site asap7sc7p5t
set start_utilization 0.58
set aspect_ratio 0.8
set die_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan chains
set scan_chains {
    lane_clk {0}
    core_clk {1 2 3}
}

# Placement
set place_density 0.68
set capture_rows 6
set place_seed 1
set port_buffer BUFx2_ASAP7_75t_R

# Clock trees
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set capture_registers {u_capture.word*}
set capture_group_size 33

proc clock_tree_options {} {
    return {}
}

# Timing repair
set timing_corners {SS FF}
set hold_margin 10

# Routing
set signal_layers M2-M6
set clock_layers M5-M6
set top_routing_layer M6
set route_adjustment 0.25
set route_iterations 64

proc route_hold_options {} {
    return {}
}

# Finish
set fill_cells [fill_cell_names {R L SL}]

# Let the place-and-route tool's hooks replace the procedures above
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
