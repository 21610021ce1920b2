# ----------------------------------------------------------------------
# chk_engine.tcl   Layout settings of the engine partition
# ----------------------------------------------------------------------

set sdc_file $::env(SDC_FILE)

# Views
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set ram_lib    $platform_dir/lib/NLDM/fakeram_256x128.lib
set macro_libs [dict create SS [list $ram_lib] TT [list $ram_lib] FF [list $ram_lib]]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set utilization    0.62
set aspect         1.45     ;# height over width, within 1.5
set core_margin    1.08
set site           asap7sc7p5t
set macro_halo     2.16
set tap_distance   25

# ----------------------------------------------------------------------
# Layers and pins
# ----------------------------------------------------------------------

set min_signal_layer M2
set max_signal_layer M6

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set extra_supplies   {}     ;# supplies beside VDD and VSS

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chain_limit 1500
set scan_chains      8
set scan_in_base     0
set scan_plan        {* 0 7}     ;# clock source, first and last chain
set sync_first_stage {}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.70
set setup_margin     0.0
set slvt_share       0.24     ;# within the specification's 25%

# Cells that repair leaves alone: flops without a scan twin, the smallest
# sizes that crowd routing, and scan flops, which only the scan stage adds
set repair_dont_use  {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------
# Core shape
# ----------------------------------------------------------------------

# Core area is the cell and macro area at the starting utilization. The
# two macro rows (168 um) and a band of logic below them set the least
# height.
proc core_shape {cell_area macro_area} {
    global utilization aspect
    set area   [expr {($cell_area + $macro_area) / $utilization}]
    set width  [expr {sqrt($area / $aspect)}]
    set height [expr {$area / $width}]
    set least_height [expr {2 * 84.0 + 24.0}]
    if {$height < $least_height} {
        set height $least_height
        set width  [expr {max($area / $height, $height / 1.5)}]
    }
    return [list $width $height]
}

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

set image_width 1200     ;# pixels; standard cells show from about 0.25 um a pixel
