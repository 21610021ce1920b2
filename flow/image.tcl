# ----------------------------------------------------------------------
# image.tcl   Picture of the placed layout
# ----------------------------------------------------------------------

source flow/common.tcl

read_physical
read_def $build_dir/placed.def

# Supply nets and routing layers hidden, so that cells and macros show
save_image -width $image_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    $build_dir/placed.png
