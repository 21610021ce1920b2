# ----------------------------------------------------------------------
# image.tcl   Picture of a placed or routed layout
# ----------------------------------------------------------------------

source flow/common.tcl

read_physical
set image_def $build_dir/placed.def
if {[info exists ::env(IMAGE_DEF)]} {
    set image_def $::env(IMAGE_DEF)
}
read_def $image_def

# Supply nets and routing layers hidden, so that cells and macros show
# A smaller copy for the documents takes its width and file from make
if {[info exists ::env(IMAGE_WIDTH)]} {
    set image_width $::env(IMAGE_WIDTH)
}
set image_file $build_dir/placed.png
if {[info exists ::env(IMAGE_FILE)]} {
    set image_file $::env(IMAGE_FILE)
}

save_image -width $image_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    $image_file
