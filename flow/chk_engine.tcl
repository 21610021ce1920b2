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
set scan_exclude     {}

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
# Clock tree and hold
# ----------------------------------------------------------------------

set clock_root             BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_layer            M5
set clock_cluster_size     16
set clock_cluster_diameter 30     ;# um
set clock_max_skew         20     ;# ps, so that the tree spends no skew on paths
set sram_clock_pins        {fakeram_256x128 clk}     ;# SRAM, clock pins
set sram_clock_driver      BUFx12f_ASAP7_75t_L
set hold_margin            10     ;# ps, for the gap between flow and sign-off extraction

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

set min_clock_layer   M4
set route_adjustment  0.25
set fill_cells        {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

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
