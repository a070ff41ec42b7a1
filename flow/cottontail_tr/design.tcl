# Top-level design views

set design cottontail_tr
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(TOP_DIR)
set sram_masters {fakeram_256x64 fakeram7_256x32}
set port_buffer BUFx2_ASAP7_75t_R

proc read_lefs {} {
    global platform sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram $sram_masters {
        read_lef $platform/lef/$sram.lef
    }
    read_lef $::env(LANE_LEF)
}

proc read_libraries {corner} {
    global lib_dir sram_masters
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }

    # The SRAMs have one typical view, which the constraints derate
    foreach sram $sram_masters {
        read_liberty $lib_dir/$sram.lib
    }
    read_liberty $::env(LANE_LIB)
}

# Open a saved stage with its constraints and wire values
proc open_stage {stage} {
    global build_dir design platform
    read_libraries SS
    read_db $build_dir/$stage/$design.odb
    read_sdc $::env(TOP_SDC)
    source $platform/setRC.tcl
}

proc save_stage {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$design.odb
    write_def $build_dir/$stage/$design.def
    write_verilog $build_dir/$stage/$design.v
    puts "Saved $build_dir/$stage/$design.odb and .def"
}
