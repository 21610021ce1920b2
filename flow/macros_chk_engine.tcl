# ----------------------------------------------------------------------
# macros_chk_engine.tcl   Buffer macros of the engine
# ----------------------------------------------------------------------

# The eight buffer macros form two rows of four at the north edge, one
# row per slot, word w of a slot in column w. Columns 0 and 1, and 2 and
# 3, stand back to back (R0 beside MY), so that the read pins of words 1
# and 2 open onto a central channel and those of words 0 and 3 onto the
# side strips, where the gear tables sit. Neighbours keep a small gap,
# because abutted obstructions break the M4 spacing rule.

set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend rams [$inst getName]
    }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 8} {
    error "expected 8 buffer macros, found [llength $rams]"
}

set ram_width  16.72
set ram_height 84.0
set pair_gap   0.54
set row_gap    0.96
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / 1000.0}]
set core_right  [expr {[$core xMax] / 1000.0}]
set core_top    [expr {[$core yMax] / 1000.0}]

# Channel widths
set free_width [expr {$core_right - $core_left - 4 * $ram_width - 2 * $pair_gap}]
set channel    [expr {$free_width / 2.0}]
set strip      [expr {$free_width / 4.0}]
puts [format "side strips %.2f um, central channel %.2f um" $strip $channel]

# Macro y on the M4 track grid, x on the site grid. The mirrored macro of
# a pair rounds up so that it never overlaps its partner.
proc snap {value grid direction} {
    if {$direction eq "up"} {
        return [expr {ceil($value / $grid - 1e-6) * $grid}]
    }
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set index 0
foreach ram $rams {
    set slot [expr {$index / 4}]
    set word [expr {$index % 4}]
    set x [expr {$core_left + $strip + $word * $ram_width + ($word / 2) * $channel}]
    if {$word % 2} {
        set x [expr {$x + $pair_gap}]
    }
    if {$word >= 2} {
        set x [expr {$x + $pair_gap}]
    }
    set y [expr {$core_top - ($slot + 1) * $ram_height - $slot * $row_gap}]
    set orientation [expr {$word % 2 == 0 ? "R0" : "MY"}]
    set x [snap $x 0.054 [expr {$word % 2 ? "up" : "down"}]]
    set y [snap $y 0.048 down]
    puts [format "%-50s slot %d word %d  %8.3f %8.3f %s" $ram $slot $word $x $y $orientation]
    place_macro -macro_name $ram -location [list $x $y] -orientation $orientation -exact
    incr index
}
