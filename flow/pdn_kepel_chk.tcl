# ----------------------------------------------------------------------
# pdn_kepel_chk.tcl   Top grid up to M7
# ----------------------------------------------------------------------

# M7 straps run over the whole die, the engines included, and join each
# engine's M6 supply pins. Each rail covers 20% of M7 (0.544 um straps,
# one pair every 2.688 um), the widest strap that M7 takes. The FIFO row
# gets more M5, M6 and M7 (FIFO macro grid and south band, below).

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

# FIFO macros draw 7.7 mW each on an 8.4 um width, so M5 pairs stand
# every 1.08 um over them and join M4 rails and M6 straps alike
define_pdn_grid -name fifos -voltage_domains CORE -macro \
    -cells fakeregfile_64x64 -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}

# Ring macros, M4 rails to the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells fakeram7_256x256 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}

# ----------------------------------------------------------------------
# South band
# ----------------------------------------------------------------------

# The 18 FIFO macros draw 140 mW along the south edge, three times the
# die's mean density, between bumps 80 um apart on each rail. Up to
# 25 um above the FIFO row, over the second row of bumps, each rail gets
# a second M7 strap in every pair gap and a second M6 pair of 0.544 um
# between the grid's pairs, which doubles M7 and triples M6 there. The
# band holds few signals on M6 and M7, because the FIFO and port pins lie
# on M4 and below.
proc overlap {first second} {
    lassign $first left bottom right top
    lassign $second other_left other_bottom other_right other_top
    set box [list [expr {max($left, $other_left)}] [expr {max($bottom, $other_bottom)}] \
        [expr {min($right, $other_right)}] [expr {min($top, $other_top)}]]
    lassign $box left bottom right top
    if {$right - $left < 100 || $top - $bottom < 100} {
        return {}
    }
    return $box
}

proc south_band {} {
    global block tech
    set band_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
            set band_top [expr {max($band_top, [[$inst getBBox] yMax] + 25000)}]
        }
    }
    set m5 [$tech findLayer M5]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set via56 [$tech findVia VIA56]
    set via67 [$tech findVia VIA67]

    # Full straps of M6 in the band, by rail
    set band_m6 [dict create VDD {} VSS {}]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box yMin] < $band_top} {
                    dict lappend band_m6 $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set straps [dict create M5 {} M6 {} M7 {}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer in {M5 M6 M7} && [$box yMin] < $band_top} {
                    dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }

        # A pair of 0.288 um straps, 0.384 um apart, gets a pair of
        # 0.544 um straps 0.096 um apart half a pitch above it; each rail
        # keeps its side of the pair. Short pieces are left alone.
        set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
        set new_m6 {}
        foreach strap [dict get $straps M6] {
            lassign $strap left bottom right top
            if {$right - $left < 50000} {
                continue
            }
            set shift ""
            foreach partner [dict get $band_m6 $other] {
                set gap [expr {[lindex $partner 1] - $bottom}]
                if {$gap > 0 && $gap <= 500} {
                    set shift 2444
                } elseif {$gap < 0 && $gap >= -500} {
                    set shift 2700
                }
            }
            if {$shift ne "" && $bottom + $shift + 544 < $band_top} {
                lappend new_m6 [list $left [expr {$bottom + $shift}] $right [expr {$bottom + $shift + 544}]]
            }
        }

        # A new M7 strap beyond the last M6 strap would join nothing
        set new_m7 {}
        foreach strap [dict get $straps M7] {
            lassign $strap left bottom right top
            set box [list [expr {$left + 672}] $bottom [expr {$right + 672}] [expr {min($top, $band_top)}]]
            foreach lower [dict get $straps M6] {
                if {[overlap $lower $box] ne ""} {
                    lappend new_m7 $box
                    break
                }
            }
        }

        set wire [odb::dbSWire_create $net ROUTED]
        foreach box $new_m6 {
            odb::dbSBox_create $wire $m6 {*}$box STRIPE
        }
        foreach box $new_m7 {
            odb::dbSBox_create $wire $m7 {*}$box STRIPE
        }
        foreach lower $new_m6 {
            foreach upper [concat [dict get $straps M7] $new_m7] {
                set box [overlap $lower $upper]
                if {$box ne ""} {
                    via_array $wire $via67 {*}$box
                }
            }
            foreach strap [dict get $straps M5] {
                set box [overlap $strap $lower]
                if {$box ne ""} {
                    via_array $wire $via56 {*}$box
                }
            }
        }
        foreach lower [dict get $straps M6] {
            foreach upper $new_m7 {
                set box [overlap $lower $upper]
                if {$box ne ""} {
                    via_array $wire $via67 {*}$box
                }
            }
        }
        puts "south band $net_name: [llength $new_m6] M6 and [llength $new_m7] M7 straps up to [expr {$band_top / 1000.0}] um"
    }
}

# ----------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------

# VDD and VSS bumps alternate on a 40 um grid with 16 um pads, centred on
# the die and covering it to within half a pitch of every edge
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set pitch [expr {round($bump_pitch * 1000)}]
set pad   [expr {round($bump_size * 1000)}]
set bump_columns [expr {([$die dx] - $pad) / $pitch + 1}]
set bump_rows    [expr {([$die dy] - $pad) / $pitch + 1}]
set bump_x0 [expr {[$die xMin] + ([$die dx] - ($bump_columns - 1) * $pitch) / 2}]
set bump_y0 [expr {[$die yMin] + ([$die dy] - ($bump_rows - 1) * $pitch) / 2}]

proc nearest_bump {x y} {
    global bump_columns bump_rows bump_x0 bump_y0 pitch
    set column [expr {max(0, min($bump_columns - 1, round(double($x - $bump_x0) / $pitch)))}]
    set row    [expr {max(0, min($bump_rows - 1, round(double($y - $bump_y0) / $pitch)))}]
    return [list $column $row]
}

# ----------------------------------------------------------------------
# PLL supplies
# ----------------------------------------------------------------------

# The PLL's VDDPLL and VSS pins sit 2 um inside its south-west and
# south-east corners. Each gets a bump of its own over the halo's side
# band next to it, and a path through the halo to that landing: the pin's
# M5 drops over ten M6 straps in the south band, which cross into the
# side band under a column of M7 straps that rises to the pad. Every
# strap has a width that its layer allows and stands on its tracks. The
# path stays near 1.4 ohm, against the 3.5 ohm that 2% of 0.7 V allows
# at 4 mA.
set pll_inst [lindex [get_cells -filter "ref_name == chk_pll"] 0]
set pll_inst [$block findInst [get_full_name $pll_inst]]
lassign [$pll_inst getLocation] pll_x pll_y
set pll_width  [[$pll_inst getMaster] getWidth]
set pll_height [[$pll_inst getMaster] getHeight]
set halo       [expr {round($pll_halo * 1000)}]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

proc pin_span {inst pin} {
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            lassign [$inst getLocation] x y
            return [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
}

proc on_track {value offset step} {
    return [expr {$offset + round(double($value - $offset) / $step) * $step}]
}

# Straps of 0.544 um, ten tracks apart on M6 and M7
set strap_half  272
set strap_pitch 640
set side_gap    500
set pll_supplies {}
foreach {net_name side} {VDDPLL west VSS east} {
    lassign [pin_span $pll_inst $net_name] pin_left pin_right
    if {$side eq "west"} {
        set band_left  [expr {$pll_x - $halo + $side_gap}]
        set band_right [expr {$pll_x - $side_gap}]
    } else {
        set band_left  [expr {$pll_x + $pll_width + $side_gap}]
        set band_right [expr {$pll_x + $pll_width + $halo - $side_gap}]
    }
    lassign [nearest_bump [expr {($band_left + $band_right) / 2}] [expr {$pll_y + $pll_height / 2}]] column row
    set bump_x [expr {$bump_x0 + $column * $pitch}]
    set bump_y [expr {$bump_y0 + $row * $pitch}]

    # M7 column across the band, under the pad
    set columns {}
    set x [on_track [expr {max($band_left, $bump_x - $pad / 2) + $strap_half}] 16 64]
    if {$x - $strap_half < $band_left} {
        incr x 64
    }
    while {$x + $strap_half <= min($band_right, $bump_x + $pad / 2)} {
        lappend columns $x
        incr x $strap_pitch
    }
    set landing_top    [expr {min([$die yMax] - $side_gap, $bump_y + $pad / 2)}]
    set landing_bottom [expr {max($pll_y, $bump_y - $pad / 2)}]
    if {[llength $columns] < 6 || $landing_top - $landing_bottom < 8000} {
        error "the bump at ($bump_x, $bump_y) leaves no landing for $net_name on the $side band"
    }

    # Ten M6 straps in the south band, from the pin to the band
    set rows {}
    set y [on_track [expr {$pll_y - 300 - $strap_half}] 16 64]
    for {set strap 0} {$strap < 10} {incr strap} {
        lappend rows $y
        incr y -$strap_pitch
    }
    if {$side eq "west"} {
        set run [list [expr {[lindex $columns 0] - $strap_half}] [expr {$pin_right + 300}]]
    } else {
        set run [list [expr {$pin_left - 300}] [expr {[lindex $columns end] + $strap_half}]]
    }
    dict set pll_supplies $net_name [dict create pin [list $pin_left $pin_right] columns $columns rows $rows \
        run $run landing [list $landing_bottom $landing_top] bump [list $column $row]]
}

# The halo's south band takes no core strap while the grid is built, nor
# does the M5 path of the PLL's VSS down to the grid's first M6 strap
set halo_keepouts {}
foreach layer [list $m5 $m6 $m7] {
    lappend halo_keepouts [odb::dbObstruction_create $block $layer \
        [expr {$pll_x - $halo}] [expr {$pll_y - $halo}] [expr {$pll_x + $pll_width + $halo}] $pll_y]
}
lassign [dict get $pll_supplies VSS pin] vss_left vss_right
lappend halo_keepouts [odb::dbObstruction_create $block $m5 [expr {$vss_left - 600}] \
    [expr {$pll_y - $halo - 8000}] [expr {$vss_right + 600}] [expr {$pll_y - $halo}]]

# Cuts every 0.16 um over the overlap of two straps, centred on it
proc via_array {wire via left bottom right top} {
    set columns [expr {max(1, ($right - $left - 80) / 160 + 1)}]
    set rows    [expr {max(1, ($top - $bottom - 80) / 160 + 1)}]
    set x0 [expr {($left + $right) / 2 - ($columns - 1) * 80}]
    set y0 [expr {($bottom + $top) / 2 - ($rows - 1) * 80}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            odb::dbSBox_create $wire $via [expr {$x0 + $column * 160}] [expr {$y0 + $row * 160}] STRIPE
        }
    }
}

proc after_grid {} {
    global block tech halo_keepouts pll_supplies pll_y halo m5 m6 m7 strap_half build_dir
    foreach keepout $halo_keepouts {
        odb::dbObstruction_destroy $keepout
    }
    south_band
    set via56 [$tech findVia VIA56]
    set via67 [$tech findVia VIA67]
    dict for {net_name supply} $pll_supplies {
        set net [$block findNet $net_name]
        $net setSpecial
        set wire [odb::dbSWire_create $net ROUTED]
        lassign [dict get $supply pin] pin_left pin_right
        lassign [dict get $supply run] run_left run_right
        lassign [dict get $supply landing] landing_bottom landing_top
        set rows [dict get $supply rows]
        set bottom [expr {[lindex $rows end] - $strap_half}]

        # Pin M5 down over the south band straps
        odb::dbSBox_create $wire $m5 $pin_left $bottom $pin_right $pll_y STRIPE
        foreach y $rows {
            odb::dbSBox_create $wire $m6 $run_left [expr {$y - $strap_half}] $run_right [expr {$y + $strap_half}] STRIPE
            via_array $wire $via56 $pin_left [expr {$y - $strap_half}] $pin_right [expr {$y + $strap_half}]
        }

        # M7 column up to the pad
        foreach x [dict get $supply columns] {
            odb::dbSBox_create $wire $m7 [expr {$x - $strap_half}] $bottom [expr {$x + $strap_half}] $landing_top STRIPE
            foreach y $rows {
                via_array $wire $via67 [expr {$x - $strap_half}] [expr {$y - $strap_half}] \
                    [expr {$x + $strap_half}] [expr {$y + $strap_half}]
            }
        }
    }

    # The VDDPLL landing is the net's terminal
    set vddpll [$block findNet VDDPLL]
    set port [odb::dbBTerm_create $vddpll VDDPLL]
    $port setIoType INOUT
    $port setSigType POWER
    set pin [odb::dbBPin_create $port]
    lassign [dict get $pll_supplies VDDPLL landing] landing_bottom landing_top
    foreach x [dict get $pll_supplies VDDPLL columns] {
        odb::dbBox_create $pin $m7 [expr {$x - $strap_half}] $landing_bottom [expr {$x + $strap_half}] $landing_top
    }
    $pin setPlacementStatus FIRM

    # The PLL's VSS pin also joins the first VSS strap of M6 below the
    # halo, so that VSS stays one grid
    set vss [$block findNet VSS]
    lassign [dict get $pll_supplies VSS pin] vss_left vss_right
    set strap_top 0
    set strap_bottom 0
    foreach swire [$vss getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m6 || [$box isVia]} {
                continue
            }
            if {[$box xMin] <= $vss_left && [$box xMax] >= $vss_right && [$box yMax] < $pll_y - $halo \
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
    set rows [dict get $pll_supplies VSS rows]
    odb::dbSBox_create $wire $m5 $vss_left $strap_bottom $vss_right [expr {[lindex $rows end] - $strap_half}] STRIPE
    via_array $wire $via56 $vss_left $strap_bottom $vss_right $strap_top

    write_power_sources $build_dir/power_sources.toml
}

# ----------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------

# A pad lands on every M7 strap of its rail under its footprint, so
# sign-off gets source points every 2 um along each such strap, not one
# point per bump. The two bumps of the PLL feed its own landings alone.
proc write_power_sources {path} {
    global block pitch pad bump_columns bump_rows bump_x0 bump_y0 pll_supplies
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
    set reserved {}
    dict for {net_name supply} $pll_supplies {
        lappend reserved [dict get $supply bump]
    }
    set half [expr {$pad / 2}]
    set step 2000
    set sources [dict create VDD {} VSS {} VDDPLL {}]
    set pads 0
    for {set row 0} {$row < $bump_rows} {incr row} {
        for {set column 0} {$column < $bump_columns} {incr column} {
            if {[list $column $row] in $reserved} {
                continue
            }
            set x [expr {$bump_x0 + $column * $pitch}]
            set y [expr {$bump_y0 + $row * $pitch}]
            set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            set points {}
            foreach strap [dict get $straps $net_name] {
                lassign $strap left right bottom top
                set middle [expr {($left + $right) / 2}]
                if {$middle < $x - $half || $middle > $x + $half} {
                    continue
                }
                for {set point [expr {$y - $half + $step / 2}]} {$point < $y + $half} {incr point $step} {
                    if {$point >= $bottom && $point <= $top} {
                        lappend points [format {["M7", %.3f, %.3f]} [expr {$middle / 1000.0}] [expr {$point / 1000.0}]]
                    }
                }
            }
            if {[llength $points] > 0} {
                dict lappend sources $net_name {*}$points
                incr pads
            }
        }
    }

    # PLL landings, points every 2 um along each M7 strap under the pad
    dict for {net_name supply} $pll_supplies {
        lassign [dict get $supply landing] bottom top
        foreach x [dict get $supply columns] {
            for {set y [expr {$bottom + $step / 2}]} {$y < $top} {incr y $step} {
                dict lappend sources $net_name [format {["M7", %.3f, %.3f]} [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            }
        }
    }

    set out [open $path w]
    puts $out "# Bump feed points of the top grid, written by flow/pdn_kepel_chk.tcl"
    puts $out "\[power\]"
    foreach net_name {VDD VSS VDDPLL} {
        puts $out "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
    }
    close $out
    puts "bump array $bump_columns x $bump_rows, pads $pads, feed points VDD [llength [dict get $sources VDD]],\
        VSS [llength [dict get $sources VSS]], VDDPLL [llength [dict get $sources VDDPLL]]"
}
