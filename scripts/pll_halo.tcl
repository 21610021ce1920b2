# ----------------------------------------------------------------------
# pll_halo.tcl   Cells and foreign shapes in the PLL halo
# ----------------------------------------------------------------------

source flow/common.tcl

# The routed top from its database, or a DEF with the LEFs (HALO_LAYOUT)
set layout $::env(HALO_LAYOUT)
set report $::env(HALO_REPORT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_physical
    read_def $layout
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The specification's halo around the PLL, on M1 to M7
set halo_um     10.0
set halo_layers {M1 M2 M3 M4 M5 M6 M7}

# ----------------------------------------------------------------------
# Halo and allowed nets
# ----------------------------------------------------------------------

set plls {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "chk_pll"} {
        lappend plls $inst
    }
}
if {[llength $plls] != 1} {
    puts "FAIL pll-halo: [llength $plls] instances of chk_pll in $layout"
    exit 1
}
set pll  [lindex $plls 0]
set box  [$pll getBBox]
set grow [expr {round($halo_um * $dbu)}]
set die  [$block getDieArea]
set halo_x0 [expr {max([$box xMin] - $grow, [$die xMin])}]
set halo_y0 [expr {max([$box yMin] - $grow, [$die yMin])}]
set halo_x1 [expr {min([$box xMax] + $grow, [$die xMax])}]
set halo_y1 [expr {min([$box yMax] + $grow, [$die yMax])}]

# Nets on the PLL's own pins, signals and supplies, and VDDPLL by name,
# so that any shape of the PLL supply straps passes
set own_nets [dict create]
foreach iterm [$pll getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set own_nets [$net getName] [[$iterm getMTerm] getName]
    }
}
if {[$block findNet VDDPLL] ne "NULL" && ![dict exists $own_nets VDDPLL]} {
    dict set own_nets VDDPLL VDDPLL
}

# ----------------------------------------------------------------------
# Shapes that meet the halo
# ----------------------------------------------------------------------

proc meets_halo {x0 y0 x1 y1} {
    global halo_x0 halo_y0 halo_x1 halo_y1
    return [expr {$x0 < $halo_x1 && $x1 > $halo_x0 && $y0 < $halo_y1 && $y1 > $halo_y0}]
}

# Layers of a shape that the halo covers: a via counts by its metals
proc halo_layer {layer_names} {
    global halo_layers
    foreach name $layer_names {
        if {$name in $halo_layers} {
            return 1
        }
    }
    return 0
}

# net -> {kind layer} -> count, and the bounding box of the net's shapes in the halo
set found [dict create]
set extent [dict create]
proc record {net_name kind layer x0 y0 x1 y1} {
    global found extent
    set key $kind:$layer
    set count 0
    if {[dict exists $found $net_name $key]} {
        set count [dict get $found $net_name $key]
    }
    dict set found $net_name $key [incr count]
    if {[dict exists $extent $net_name]} {
        lassign [dict get $extent $net_name] a b c d
        dict set extent $net_name [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] \
            [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
    } else {
        dict set extent $net_name [list $x0 $y0 $x1 $y1]
    }
}

proc via_layers {via} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set shape  [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set name [$net getName]

    # Routed wires and vias
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set bbox [$wire getBBox]
        if {$bbox ne "NULL" && [meets_halo [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
            $walker begin $wire
            while {[$walker next $shape]} {
                if {![meets_halo [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [via_layers $via]
                    set kind via
                    set layer [$via getName]
                } else {
                    set layers [[$shape getTechLayer] getName]
                    set kind wire
                    set layer $layers
                }
                if {[halo_layer $layers]} {
                    record $name $kind $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }

    # Special wires and their vias
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![meets_halo [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                continue
            }
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layers [via_layers $via]
                set kind special_via
                set layer [$via getName]
            } else {
                set layers [[$sbox getTechLayer] getName]
                set kind special_wire
                set layer $layers
            }
            if {[halo_layer $layers]} {
                record $name $kind $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }

    # Pins of the top
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                set layer [[$pin_box getTechLayer] getName]
                if {[halo_layer $layer] && [meets_halo [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]} {
                    record $name pin $layer [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------
# Instances that meet the halo
# ----------------------------------------------------------------------

# The PLL's own outline lies inside the checked area, so the PLL is left out
set cells {}
foreach inst [$block getInsts] {
    if {$inst eq $pll} {
        continue
    }
    set inst_box [$inst getBBox]
    if {[meets_halo [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]} {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] \
            [expr {[$inst_box xMin] / double($dbu)}] [expr {[$inst_box yMin] / double($dbu)}]]
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

set out [open $report w]
puts $out "# PLL halo of [$pll getName] ($layout)"
puts $out [format "%-14s %s" pll_box_um "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"]
puts $out [format "%-14s %s" halo_box_um "[um $halo_x0] [um $halo_y0] [um $halo_x1] [um $halo_y1]"]
puts $out [format "%-14s %s" halo_um $halo_um]
puts $out [format "%-14s %s" layers [join $halo_layers ,]]
puts $out ""

puts $out "# Nets with shapes in the halo"
puts $out [format "%-24s %-8s %-10s %-34s %s" net status pll_pin "extent_um" shapes]
set foreign_nets 0
foreach name [lsort [dict keys $found]] {
    if {[dict exists $own_nets $name]} {
        set status own
        set pin [dict get $own_nets $name]
    } else {
        set status FOREIGN
        set pin -
        incr foreign_nets
    }
    set counts {}
    dict for {key count} [dict get $found $name] {
        lappend counts $key=$count
    }
    lassign [dict get $extent $name] x0 y0 x1 y1
    puts $out [format "%-24s %-8s %-10s %-34s %s" $name $status $pin \
        "[um $x0] [um $y0] [um $x1] [um $y1]" [join [lsort $counts] " "]]
}
puts $out ""

puts $out "# Instances in the halo"
foreach cell $cells {
    puts $out [format "%-48s %-28s %10.3f %10.3f" {*}$cell]
}
if {[llength $cells] == 0} {
    puts $out "none"
}
puts $out ""

set own_with_shapes [expr {[dict size $found] - $foreign_nets}]
puts $out [format "%-24s %d" own_nets_in_halo $own_with_shapes]
puts $out [format "%-24s %d" foreign_nets_in_halo $foreign_nets]
puts $out [format "%-24s %d" instances_in_halo [llength $cells]]
close $out

if {$foreign_nets > 0 || [llength $cells] > 0} {
    puts "FAIL pll-halo: $foreign_nets foreign nets and [llength $cells] instances in the halo, see $report"
    exit 1
}
puts "PASS pll-halo: $own_with_shapes own nets and nothing else in the halo, see $report"
