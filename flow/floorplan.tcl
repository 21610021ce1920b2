# ----------------------------------------------------------------------
# floorplan.tcl   Die, macros and tap cells
# ----------------------------------------------------------------------

source flow/common.tcl

read_physical
read_timing SS
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# ----------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Snap to whole sites and rows
lassign [core_shape $cell_area $macro_area] core_width core_height
set site_width 0.054
set row_height 0.270
set core_width  [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

source flow/macros_$level.tcl

# ----------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

run_hook floorplan
report_stage 1_floorplan
write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
