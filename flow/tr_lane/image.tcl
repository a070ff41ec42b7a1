# Picture of a lane stage

source [file dirname [info script]]/settings.tcl
read_lefs
read_def $build_dir/$::env(STAGE)/$design.def

# Show the cells, pins and wires without the power grid and fill
save_image -resolution 0.12 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE)
