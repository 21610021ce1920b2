# ----------------------------------------------------------------------
# pdn_kepel_chk.tcl   Top grid up to M7
# ----------------------------------------------------------------------

# M7 straps run over the whole die, the engines included, and join each
# engine's M6 supply pins. Each rail covers 20% of M7 (0.544 um straps,
# one pair every 2.688 um) for the ring row's macro power.

add_global_connection -net VDDPLL -inst_pattern {.*} -pin_pattern {^VDDPLL$} -power
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.800 -pitch 2.688 -offset 0.400
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch stand 34 nm apart, under the deck's 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Engines, joined from M7 onto their M6 pins. The halo keeps the core
# straps of M1 to M6 clear of the engines' obstructions.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells chk_engine \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories, M4 rails to the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeram7_256x256} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}

# ----------------------------------------------------------------------
# PLL supplies
# ----------------------------------------------------------------------

# VDDPLL and the PLL's VSS leave its south pins on M5 through the halo
# openings. VDDPLL runs on to its own bump landing, 16 um south of the
# halo; VSS runs down to the first VSS strap of M6 below the halo. Both
# paths are kept free of the core straps while the grid is built.
set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set pll_inst  [lindex [get_cells -filter "ref_name == chk_pll"] 0]
set pll_inst  [$block findInst [get_full_name $pll_inst]]
lassign [$pll_inst getLocation] pll_x pll_y
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

proc pin_span {inst pin} {
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            lassign [$inst getLocation] x y
            return [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
}

set halo_bottom [expr {$pll_y - round($pll_halo * 1000)}]
set landing     [expr {$halo_bottom - 16000}]
lassign [pin_span $pll_inst VDDPLL] vddpll_left vddpll_right
lassign [pin_span $pll_inst VSS] vss_left vss_right
set keepouts [list \
    [odb::dbObstruction_create $block $m5 [expr {$vddpll_left - 600}] [expr {$landing - 1000}] \
        [expr {$vddpll_right + 600}] $halo_bottom] \
    [odb::dbObstruction_create $block $m5 [expr {$vss_left - 600}] [expr {$halo_bottom - 8000}] \
        [expr {$vss_right + 600}] $halo_bottom]]

proc after_grid {} {
    global block tech keepouts pll_y landing halo_bottom m5 m6 build_dir
    global vddpll_left vddpll_right vss_left vss_right
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }

    # VDDPLL from the pin to the bump landing
    set vddpll [$block findNet VDDPLL]
    $vddpll setSpecial
    set wire [odb::dbSWire_create $vddpll ROUTED]
    odb::dbSBox_create $wire $m5 $vddpll_left $landing $vddpll_right $pll_y STRIPE

    # The bump landing is the net's terminal
    set port [odb::dbBTerm_create $vddpll VDDPLL]
    $port setIoType INOUT
    $port setSigType POWER
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m5 $vddpll_left $landing $vddpll_right [expr {$landing + 2000}]
    $pin setPlacementStatus FIRM

    # VSS from the pin to the first VSS strap of M6 below the halo
    set vss [$block findNet VSS]
    set strap_top 0
    set strap_bottom 0
    foreach swire [$vss getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m6 || [$box isVia]} {
                continue
            }
            if {[$box xMin] <= $vss_left && [$box xMax] >= $vss_right && [$box yMax] < $halo_bottom \
                    && [$box yMax] > $strap_top} {
                set strap_top [$box yMax]
                set strap_bottom [$box yMin]
            }
        }
    }
    if {$strap_top == 0} {
        error "no VSS strap on M6 below the PLL halo"
    }
    set wire [odb::dbSWire_create $vss ROUTED]
    odb::dbSBox_create $wire $m5 $vss_left $strap_bottom $vss_right $pll_y STRIPE
    set via [$tech findVia VIA56]
    set middle_y [expr {($strap_top + $strap_bottom) / 2}]
    for {set x [expr {$vss_left + 100}]} {$x < $vss_right - 50} {incr x 200} {
        odb::dbSBox_create $wire $via $x $middle_y STRIPE
    }

    write_power_sources $build_dir/power_sources.toml
}

# ----------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------

# VDD and VSS bumps alternate on a 40 um grid with 16 um pads. Each pad
# feeds every M7 strap of its rail under its footprint, so sign-off gets
# one source point per strap and pad, not one per bump.
proc write_power_sources {path} {
    global block bump_pitch bump_size vddpll_left vddpll_right landing
    set die [$block getDieArea]
    set straps [dict create VDD {} VSS {}]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                    continue
                }
                dict lappend straps $net_name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set sources [dict create VDD {} VSS {}]
    set half [expr {round($bump_size * 500)}]
    set pitch [expr {round($bump_pitch * 1000)}]
    set columns [expr {int([$die dx] / $pitch)}]
    set rows [expr {int([$die dy] / $pitch)}]
    set pads 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$die xMin] + $pitch / 2 + $column * $pitch}]
            set y [expr {[$die yMin] + $pitch / 2 + $row * $pitch}]
            set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            set points {}
            foreach strap [dict get $straps $net_name] {
                lassign $strap left right bottom top
                set middle [expr {($left + $right) / 2}]
                if {$middle >= $x - $half && $middle <= $x + $half && $y >= $bottom && $y <= $top} {
                    lappend points [format {["M7", %.3f, %.3f]} [expr {$middle / 1000.0}] [expr {$y / 1000.0}]]
                }
            }
            if {[llength $points] > 0} {
                dict lappend sources $net_name {*}$points
                incr pads
            }
        }
    }
    set out [open $path w]
    puts $out "# Bump feed points of the top grid, written by flow/pdn_kepel_chk.tcl"
    puts $out "\[power\]"
    foreach net_name {VDD VSS} {
        puts $out "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
    }
    puts $out [format {sources.VDDPLL = [["M5", %.3f, %.3f]]} \
        [expr {($vddpll_left + $vddpll_right) / 2000.0}] [expr {($landing + 1000) / 1000.0}]]
    close $out
    puts "bump pads $pads, feed points VDD [llength [dict get $sources VDD]], VSS [llength [dict get $sources VSS]]"
}
