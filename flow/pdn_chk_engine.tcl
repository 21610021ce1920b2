# ----------------------------------------------------------------------
# pdn_chk_engine.tcl   Engine grid up to M6
# ----------------------------------------------------------------------

# The grid ends on M6, whose straps are the engine's supply pins. The top
# joins them from M7.

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Buffer macros, M4 rails to the M5 straps above them
define_pdn_grid -name rams -voltage_domains CORE -macro \
    -cells fakeram_256x128 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid rams -layers {M4 M5}

# The macros' M4 rails are 96 nm tall, and the grid fills each crossing
# of a 0.216 um strap with M4 of the via's: a landing of 0.216 x 0.096
# um, an even multiple of M4's minimum width. The deck's rule M4.W.3
# refuses such a piece wherever the macro's own metal is not drawn over
# it: the macro has no layout, and the top holds it as an empty cell of
# the engine's layout. Each of those vias is replaced by one row of three
# cuts whose M4 is one minimum width tall and lies inside the rail, which
# is legal with the macro's metal and without it.
proc lowest_track {tracks low high fallback} {
    foreach track $tracks {
        if {$track >= $low && $track <= $high} {
            return $track
        }
    }
    return $fallback
}

# A via of one row of cuts, as wide as the crossing allows
proc rail_via {width} {
    global rail_vias
    if {[dict exists $rail_vias $width]} {
        return [dict get $rail_vias $width]
    }
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set nm    [expr {[$block getDbUnitsPerMicron] / 1000.0}]
    set cut     [expr {round(24 * $nm)}]
    set spacing [expr {round(34 * $nm)}]
    set columns [expr {max(1, ($width - 2 * round(11 * $nm) + $spacing) / ($cut + $spacing))}]
    set enclosure [expr {($width - $columns * $cut - ($columns - 1) * $spacing) / 2}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer M4]
    $params setCutLayer [$tech findLayer V4]
    $params setTopLayer [$tech findLayer M5]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setNumCutRows 1
    $params setNumCutCols $columns
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure 0
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure [expr {round(11 * $nm)}]
    set via [odb::dbVia_create $block rail_via45_1x${columns}_$width]
    $via setViaParams $params
    dict set rail_vias $width $via
    return $via
}

proc after_grid {} {
    global rail_vias
    set rail_vias [dict create]
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set m4 [$tech findLayer M4]
    set nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
    set grid [$block findTrackGrid $m4]
    set tracks [lsort -integer [$grid getGridY]]
    set half [expr {round(12 * $nm)}]
    set rail_end [expr {round(48 * $nm)}]

    set rams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend rams [$inst getBBox]
        }
    }
    set replaced 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set found {}
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                if {[$box getTechVia] ne "NULL"} {
                    set bottom [[[$box getTechVia] getBottomLayer] getName]
                    set top    [[[$box getTechVia] getTopLayer] getName]
                } else {
                    set bottom [[[$box getBlockVia] getBottomLayer] getName]
                    set top    [[[$box getBlockVia] getTopLayer] getName]
                }
                if {$bottom ne "M4" || $top ne "M5"} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach ram $rams {
                    if {$x > [$ram xMin] && $x < [$ram xMax] && $y > [$ram yMin] && $y < [$ram yMax]} {
                        lappend found [list $box $ram]
                        break
                    }
                }
            }
            foreach entry $found {
                lassign $entry box ram
                # The strap's crossing with the rail, which starts 48 nm
                # inside the macro's side edges, on the lowest M4 track
                # inside the rail, as the router's pin access expects
                set left  [expr {max([$box xMin], [$ram xMin] + $rail_end)}]
                set right [expr {min([$box xMax], [$ram xMax] - $rail_end)}]
                set y [lowest_track $tracks [expr {[$box yMin] + $half}] [expr {[$box yMax] - $half}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire [rail_via [expr {$right - $left}]] [expr {($left + $right) / 2}] $y $shape
                incr replaced
            }
        }
    }
    puts "rail vias replaced over the buffer macros: $replaced"
}
