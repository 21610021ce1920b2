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

# A smaller copy for the documents takes its width and file from make
if {[info exists ::env(IMAGE_WIDTH)]} {
    set image_width $::env(IMAGE_WIDTH)
}
set image_file $build_dir/placed.png
if {[info exists ::env(IMAGE_FILE)]} {
    set image_file $::env(IMAGE_FILE)
}

# ----------------------------------------------------------------------
# What is drawn
# ----------------------------------------------------------------------

# Signal routing, supply straps, fill and tap cells are hidden, so that
# the cells, the macros with their obstructions and the blockages show.
# The PLL halo is drawn by its routing obstructions and its placement
# blockage. Standard cells show from about 0.25 um a pixel. A close-up
# (IMAGE_ROUTING) keeps the signal routing.
set hidden {Instances/Physical/* Misc/Instances/Names Misc/Instances/Pins Nets/Power Nets/Ground}
if {![info exists ::env(IMAGE_ROUTING)]} {
    lappend hidden Nets/* {Shape Types/Routing/*}
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
foreach control {Blockages/Placement Blockages/Routing Misc/Instances/Blockages {Misc/Scale bar}} {
    lappend options -display_option [list $control true]
}

# A close-up of one macro and its surroundings (IMAGE_AROUND, a master)
if {[info exists ::env(IMAGE_AROUND)]} {
    set block  [ord::get_db_block]
    set margin [expr {round($::env(IMAGE_MARGIN) * [$block getDefUnits])}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(IMAGE_AROUND)} {
            set box [$inst getBBox]
            lappend options -area [lmap value [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] \
                {expr {$value / double([$block getDefUnits])}}]
            break
        }
    }
}

save_image -width $image_width {*}$options $image_file
