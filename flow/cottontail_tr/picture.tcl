# Picture of a stage

source [file dirname [info script]]/design.tcl
read_lefs
set stage $::env(STAGE)
read_def $build_dir/$stage/$design.def

# Draw the die without rails, straps and pin markers, so that the macros and cells show
set hidden {}
foreach layer {M1 M2 M5 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Shape\ Types/Pins false}
set image $build_dir/$stage/$design.png
save_image -resolution 0.25 {*}$hidden $image
puts "Drew $image"
