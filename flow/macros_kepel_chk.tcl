# ----------------------------------------------------------------------
# macros_kepel_chk.tcl   Engines, PLL and memories of the top
# ----------------------------------------------------------------------

# Data enters at the south edge, crosses the ingress FIFO, rises to the
# engines in the north row and returns south through the emission ring
# and the egress FIFO. The macros follow that flow.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / 1000.0}]
set core_right  [expr {[$core xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top    [expr {[$core yMax] / 1000.0}]
set centre      [expr {($core_left + $core_right) / 2.0}]

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------

# u_engine0 and u_engine1 west of the centre column in R0, u_engine2 and
# u_engine3 east of it in MY, so that every engine's lst_ and cmt_ pins
# face the commit unit below the centre column.
set engines [instances_of chk_engine]
if {[llength $engines] != 4} {
    error "expected 4 engines, found [llength $engines]"
}
lassign [master_size chk_engine] engine_width engine_height
set engine_y [snap [expr {$core_top - $engine_height}] 2.16]
if {$engine_y + $engine_height > $core_top} {
    set engine_y [expr {$engine_y - 2.16}]
}
set engine_x [list \
    $core_left \
    [expr {$core_left + $engine_width + $engine_channel}] \
    [expr {$centre + $centre_column / 2.0}] \
    [expr {$centre + $centre_column / 2.0 + $engine_width + $engine_channel}]]
foreach engine $engines x $engine_x orientation {R0 R0 MY MY} {
    place_macro -macro_name $engine -location [list [snap $x 0.432] $engine_y] -orientation $orientation
}

# ----------------------------------------------------------------------
# PLL and halo
# ----------------------------------------------------------------------

# The PLL sits at the north edge of the centre column, pins down. Its
# halo takes no cells and, on M1 to M7, no wires but those of its own
# pins, which leave south on M5 through openings in front of each pin.
set plls [instances_of chk_pll]
lassign [master_size chk_pll] pll_width pll_height
set pll [lindex $plls 0]
set pll_x [snap [expr {$centre - $pll_width / 2.0}] 0.432]
set pll_y [expr {$core_top - $pll_height}]
place_macro -macro_name $pll -location [list $pll_x $pll_y] -orientation R0 -exact
set pll_inst [$block findInst $pll]

proc um {value} {
    return [expr {round($value * 1000)}]
}

set halo_left   [expr {$pll_x - $pll_halo}]
set halo_right  [expr {$pll_x + $pll_width + $pll_halo}]
set halo_bottom [expr {$pll_y - $pll_halo}]
# The halo reaches the die edge, over the core margin north of the PLL
set halo_top    [expr {[[$block getDieArea] yMax] / 1000.0}]
odb::dbBlockage_create $block [um $halo_left] [um $halo_bottom] [um $halo_right] [um $halo_top]

# The instance halo keeps rows, and so tap cells, out of it
odb::dbBox_create $pll_inst [um $pll_halo] [um $pll_halo] [um $pll_halo] [um $pll_halo]

# Openings on M5 in front of each pin
set openings {}
foreach mterm [[$pll_inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set left  [expr {$pll_x + [$box xMin] / 1000.0 - 0.1}]
            set right [expr {$pll_x + [$box xMax] / 1000.0 + 0.1}]
            lappend openings [list $left $right]
        }
    }
}
set openings [lsort -real -index 0 $openings]

set tech [[ord::get_db] getTech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    # West, east and south bands of the halo
    odb::dbObstruction_create $block $layer [um $halo_left] [um $halo_bottom] [um $pll_x] [um $halo_top]
    odb::dbObstruction_create $block $layer [um [expr {$pll_x + $pll_width}]] [um $halo_bottom] \
        [um $halo_right] [um $halo_top]
    if {$layer_name ne "M5"} {
        odb::dbObstruction_create $block $layer [um $pll_x] [um $halo_bottom] \
            [um [expr {$pll_x + $pll_width}]] [um $pll_y]
        continue
    }
    set from $pll_x
    foreach opening $openings {
        lassign $opening left right
        if {$left > $from} {
            odb::dbObstruction_create $block $layer [um $from] [um $halo_bottom] [um $left] [um $pll_y]
        }
        set from $right
    }
    odb::dbObstruction_create $block $layer [um $from] [um $halo_bottom] \
        [um [expr {$pll_x + $pll_width}]] [um $pll_y]
}

# ----------------------------------------------------------------------
# FIFO row
# ----------------------------------------------------------------------

# Ingress macro i and egress macro i hold the same eight bytes. Each
# pair stands back to back (ingress R0 with pins west, egress MY with
# pins east) above the south pins of its bytes, which the fabric bridge
# orders byte by byte. The ninth pair holds the sideband and stands over
# the stream control pins at the east end.
set fifo_rams [instances_of fakeregfile_64x64]
set ingress {}
set egress  {}
foreach ram $fifo_rams {
    if {[string match u_ingress* $ram]} {
        lappend ingress $ram
    } elseif {[string match u_egress* $ram]} {
        lappend egress $ram
    }
}
if {[llength $ingress] != 9 || [llength $egress] != 9} {
    error "expected 9 ingress and 9 egress macros"
}
lassign [master_size fakeregfile_64x64] fifo_width fifo_height

# South pins: 17 per byte, then 137 control pins, spread evenly over the
# die edge less 2 um at each end, as the pin script places them
set die        [$block getDieArea]
set south_pins [expr {64 * 17 + 137}]
set edge_left  [expr {[$die xMin] / 1000.0 + 2.0}]
set edge_span  [expr {[$die dx] / 1000.0 - 4.0}]
set fifo_y     [snap [expr {$core_bottom + $fifo_row_y}] 2.16]

# Back-to-back macros keep a small gap, because abutted obstructions
# break the metal spacing rule
set pair_gap   0.54
for {set pair 0} {$pair < 9} {incr pair} {
    if {$pair < 8} {
        set middle_pin [expr {17 * (8 * $pair + 4)}]
    } else {
        set middle_pin [expr {64 * 17 + 137 / 2}]
    }
    set middle [expr {$edge_left + $edge_span * ($middle_pin + 0.5) / double($south_pins)}]
    set x [snap [expr {$middle - $fifo_width}] 0.432]
    set x [expr {min(max($x, $core_left + 4.32), $core_right - 4.32 - 2 * $fifo_width - $pair_gap)}]
    place_macro -macro_name [lindex $ingress $pair] -location [list $x $fifo_y] -orientation R0 -exact
    place_macro -macro_name [lindex $egress $pair] \
        -location [list [expr {ceil(($x + $fifo_width + $pair_gap) / 0.054) * 0.054}] $fifo_y] -orientation MY -exact
}

# ----------------------------------------------------------------------
# Ring row
# ----------------------------------------------------------------------

# The emission ring's four macro pairs (one 512-bit beat each) stand
# back to back, spread evenly above the FIFO row, so that the logic
# between them reaches both the dispatch above and the egress below.
set ring_rams [instances_of fakeram7_256x256]
if {[llength $ring_rams] != 8} {
    error "expected 8 ring macros, found [llength $ring_rams]"
}
lassign [master_size fakeram7_256x256] ring_width ring_height
set ring_y [snap [expr {$fifo_y + $fifo_height + $ring_row_gap}] 2.16]
set gap [expr {($core_right - $core_left - 8 * $ring_width - 4 * $pair_gap) / 5.0}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [snap [expr {$core_left + $gap * ($pair + 1) + (2 * $ring_width + $pair_gap) * $pair}] 0.432]
    place_macro -macro_name [lindex $ring_rams [expr {2 * $pair}]] \
        -location [list $x $ring_y] -orientation R0 -exact
    place_macro -macro_name [lindex $ring_rams [expr {2 * $pair + 1}]] \
        -location [list [expr {ceil(($x + $ring_width + $pair_gap) / 0.054) * 0.054}] $ring_y] -orientation MY -exact
}
if {$ring_y + $ring_height > $engine_y - 20.0} {
    puts "WARNING: ring row leaves under 20 um below the engines"
}

# ----------------------------------------------------------------------
# Clock and reset root
# ----------------------------------------------------------------------

# The registers of the clock and reset unit (lock and reset
# synchronizers) stay together below the PLL halo. Left free, each
# synchronizer follows its own domain's loads, and the delay limit from
# the reference reset to the core path reset synchronizer spans the die.
# The two fabric synchronizers are the exception: their loads and the
# fabric reset port lie along the south edge, and from the PLL their
# outputs missed the port budgets of in_ready and dsc_valid by 62 ps.
set root_left   [expr {$centre - $centre_column / 2.0}]
set root_right  [expr {$centre + $centre_column / 2.0}]
set root_top    [expr {$halo_bottom - 2.16}]
set root_bottom [expr {$root_top - 30.24}]
set root [odb::dbRegion_create $block clock_root]
odb::dbBox_create $root [um $root_left] [um $root_bottom] [um $root_right] [um $root_top]
$root setRegionType INCLUSIVE
set root_group [odb::dbGroup_create $root clock_root]
set root_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_clkrst.* $name] && ![string match u_clkrst.u_fab* $name]
        && ![[$inst getMaster] isBlock]} {
        $root_group addInst $inst
        incr root_count
    }
}
puts "clock root region holds $root_count registers"

# ----------------------------------------------------------------------
# Segment bus stages
# ----------------------------------------------------------------------

# The second register stage of each engine's segment bus, and its return
# stage, stand in a band just below the engine's port edge, so that the
# last hop into the engine is short and the first stage, placed freely,
# splits the run from the dispatch.
set band_height 12.96
foreach engine $engines x $engine_x {
    regexp {(\d+)$} $engine -> index
    set left  [expr {$x + 2.16}]
    set right [expr {$x + $engine_width - 2.16}]
    set top   $engine_y
    set bottom [expr {$engine_y - $band_height}]
    set region [odb::dbRegion_create $block "segment_stage_$index"]
    odb::dbBox_create $region [um $left] [um $bottom] [um $right] [um $top]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region "segment_stage_$index"]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_seg_stage_b${index}.* $name] || [string match u_seg_return${index}.* $name]} {
            $group addInst $inst
            incr count
        }
    }
    puts "segment stage band of $engine holds $count registers"
}
