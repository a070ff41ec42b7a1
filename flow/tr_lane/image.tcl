# Picture of the placed lane

source [file dirname [info script]]/settings.tcl
read_lefs
read_def $build_dir/place/$design.def

# Show the cells and pins without the power grid
save_image -resolution 0.12 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE)
