# ----------------------------------------------------------------------
# kepel_chk.tcl   Layout settings of the top level
# ----------------------------------------------------------------------

set sdc_file $::env(SDC_FILE)

# Views
set engine_views [file dirname $build_dir]/chk_engine/abstract
set lib_dir      $platform_dir/lib/NLDM
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_64x64.lef \
    $platform_dir/lef/fakeram7_256x256.lef \
    views/chk_pll.lef \
    $engine_views/chk_engine.lef]
set macro_libs [dict create]
foreach corner {SS TT FF} {
    dict set macro_libs $corner [list \
        $lib_dir/fakeregfile_64x64.lib \
        $lib_dir/fakeram7_256x256.lib \
        views/chk_pll_[string tolower $corner].lib \
        $engine_views/chk_engine_$corner.lib]
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set aspect          1.6      ;# width over height, long edge south
set core_margin     1.08
set site            asap7sc7p5t
set macro_halo      2.16
set tap_distance    25
set engine_channel  12.0
set centre_column   52.0     ;# PLL and halo 50 um, so 11 um plain channels beside them
set pll_halo        10.0
set fifo_row_y      12.0     ;# above the port registers
set ring_row_gap    10.8     ;# a plain channel, at most 12 um

# ----------------------------------------------------------------------
# Layers and pins
# ----------------------------------------------------------------------

set min_signal_layer M2
set max_signal_layer M7

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set bump_pitch       40.0
set bump_size        16.0
set extra_supplies   {VDDPLL}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chain_limit 1500
set scan_chains      19
set scan_in_base     32
set scan_plan        {fab_clk 47 49 ref_clk 50 50 * 32 46}   ;# clock source, chains
set sync_first_stage {*.meta *.meta\[*\]}
set scan_exclude     {u_clkrst.div_applied*}   ;# the applied PLL divider holds through shift

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.65
set setup_margin     25.0     ;# ps; routing took up to 45 ps from placed paths
set slvt_share       0.24     ;# within the specification's 25%

# Percent of cell area that repair may spend for 1 % of the period. The
# top's core holds about 3.7 times its cells' area free (run T21), so
# area counts for little here, and the repair steps that were stopped as
# too dear on the commit unit's near miss may go on. The engine keeps
# the repair's default, as its core is full.
set area_per_period  20.0

# Cells that repair leaves alone: flops without a scan twin, the smallest
# sizes that crowd routing, and scan flops, which only the scan stage adds
set repair_dont_use  {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}


# ----------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------

set clock_root             BUFx24_ASAP7_75t_L
# No BUFx4 in the clock trees: on T22 the tree builder chained BUFx4 links of
# about 50 ps each into the upper levels of some branches, which made the
# commit unit's launch and capture branches part near the root with 60 ps
# between them under the 5% derates (11 ps of common path credited back).
set clock_buffers          {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_layer            M5
# The registers' tree hangs behind a buffer of its own, so that the engines'
# early clock pins and the registers' later tree part on the trunk
set register_tree_cell     BUFx24_ASAP7_75t_L
# The core reset synchronizer's last stage drives every engine's rst_n,
# whose outside share is only 40% of the period: it is clocked from one
# level up the tree, about 40 ps ahead of the other registers.
set early_clock_registers  {u_clkrst.u_core_path_rst.rst_n*}
set clock_cluster_size     16
set clock_cluster_diameter 30     ;# um
set clock_max_skew         20     ;# ps, so that the tree spends no skew on paths
set sram_clock_pins        {fakeregfile_64x64 {wclk rclk} fakeram7_256x256 clk}     ;# SRAM, clock pins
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

# The engine row sets the width: four engines, two channels and the
# centre column. The height follows from the 1.6:1 aspect.
proc core_shape {cell_area macro_area} {
    global engine_channel centre_column aspect
    set engine [[ord::get_db] findMaster chk_engine]
    set engine_width [expr {[$engine getWidth] / 1000.0}]
    set width  [expr {4 * $engine_width + 2 * $engine_channel + $centre_column}]
    set height [expr {$width / $aspect}]
    return [list $width $height]
}

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

set image_width 2600     ;# pixels; standard cells show from about 0.25 um a pixel
