# ----------------------------------------------------------------------
# common.tcl   Libraries, settings and reports for every stage
# ----------------------------------------------------------------------

set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(FLOW_THREADS)

source flow/$level.tcl

proc run_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Cell Liberty of one corner (SS, TT or FF) in every threshold flavour
proc cell_libraries {corner} {
    global platform_dir
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    return $libraries
}

proc read_physical {} {
    global platform_dir macro_lefs
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

proc read_timing {corner} {
    global macro_libs
    foreach lib [cell_libraries $corner] {
        read_liberty $lib
    }
    foreach lib [dict get $macro_libs $corner] {
        read_liberty $lib
    }
}

# Slow and fast corners in one session, for the tree, hold repair and
# routing; the views of a partition are still written one corner a session
proc read_corners {} {
    global macro_libs
    define_corners slow fast
    foreach {scene corner} {slow SS fast FF} {
        foreach lib [concat [cell_libraries $corner] [dict get $macro_libs $corner]] {
            read_liberty -corner $scene $lib
        }
    }
}

# Wire values and derates at the slow corner
proc set_wires {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

proc read_constraints {} {
    global sdc_file
    read_sdc $sdc_file
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

proc is_physical_only {master} {
    set name [$master getName]
    return [regexp {^(TAPCELL|FILLER|DECAP)} $name]
}

# Figures of one stage: timing per clock, utilization, cells, SLVT share
proc report_stage {stage} {
    global report_dir
    set block [ord::get_db_block]

    set cell_count 0
    set slvt_count 0
    set flop_count 0
    set scan_count 0
    set placed_count 0
    set cell_area 0.0
    set macro_area 0.0
    set macro_count 0
    set tap_area 0.0
    set fill_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[$master isBlock]} {
            incr macro_count
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        # Taps count as used room; fill and decap cells fill what is left
        if {[is_physical_only $master]} {
            if {[string match TAPCELL* [$master getName]]} {
                set tap_area [expr {$tap_area + $area}]
            } else {
                set fill_area [expr {$fill_area + $area}]
            }
            continue
        }
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[string match *_SL $name]} {
            incr slvt_count
        }
        if {[regexp {^(DFF|SDF)} $name]} {
            incr flop_count
        }
        if {[string match SDF* $name]} {
            incr scan_count
        }
        if {[$inst isPlaced]} {
            incr placed_count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
    set die [$block getDieArea]

    set out [open $report_dir/$stage.rpt w]
    puts $out "# $stage"
    puts $out [format "%-24s %12.2f x %.2f um" die_um [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
    puts $out [format "%-24s %12.2f x %.2f um" core_um [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
    puts $out [format "%-24s %12d" cells $cell_count]
    puts $out [format "%-24s %12d" cells_placed $placed_count]
    puts $out [format "%-24s %12d" flops $flop_count]
    puts $out [format "%-24s %12d" scan_flops $scan_count]
    puts $out [format "%-24s %12d" macros $macro_count]
    puts $out [format "%-24s %12.1f um2" cell_area $cell_area]
    puts $out [format "%-24s %12.1f um2" macro_area $macro_area]
    puts $out [format "%-24s %12.1f um2" tap_area $tap_area]
    puts $out [format "%-24s %12.1f um2" fill_area $fill_area]
    if {$core_area > 0} {
        puts $out [format "%-24s %12.1f %%" utilization \
            [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
    }
    if {$cell_count > 0} {
        puts $out [format "%-24s %12.1f %%" slvt_share [expr {100.0 * $slvt_count / $cell_count}]]
    }

    if {[sta::network_is_linked] && [llength [all_clocks]] > 0} {
        set groups {}
        foreach clock [all_clocks] {
            lappend groups [get_name $clock]
        }
        # Recovery and removal checks have a path group of their own
        lappend groups asynchronous
        foreach name $groups {
            set wns 0.0
            set tns 0.0
            if {[catch {find_timing_paths -path_group $name -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0.0} paths]} {
                set paths {}
            }
            foreach path $paths {
                set slack [get_property $path slack]
                set tns [expr {$tns + $slack}]
                if {$slack < $wns} {
                    set wns $slack
                }
            }
            puts $out [format "%-24s %12.1f ps  tns %10.1f ps  failing %d" \
                "wns_[string map {{ } _} $name]" $wns $tns [llength $paths]]
            if {$name ne "asynchronous" && [info exists ::clock_tree_built]} {
                if {[catch {find_timing_paths -path_delay min -path_group $name \
                        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0} paths]} {
                    set paths {}
                }
                set whs 0.0
                foreach path $paths {
                    set whs [expr {min($whs, [get_property $path slack])}]
                }
                puts $out [format "%-24s %12.1f ps  failing %d" "whs_$name" $whs [llength $paths]]
            }
        }
    }
    close $out

    if {[sta::network_is_linked] && [llength [all_clocks]] > 0} {
        report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
            > $report_dir/$stage.paths.rpt
    }
}

# ----------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------

# SLVT cells with the most setup slack go back to LVT, the same cell in
# the next slower flavour, until SLVT holds at most the given share of
# the logic cells. Returns the number of cells changed.
proc limit_slvt {share} {
    set total 0
    set ranked {}
    foreach inst [get_cells *] {
        set cell [get_property $inst ref_name]
        if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile|chk_)} $cell]} {
            continue
        }
        incr total
        if {![string match *_SL $cell]} {
            continue
        }
        set slack 1e30
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        lappend ranked [list $inst $cell $slack]
    }
    set excess [expr {[llength $ranked] - int($share * $total)}]
    puts [format "SLVT %d of %d cells, %d over the share" [llength $ranked] $total [expr {max(0, $excess)}]]
    if {$excess <= 0} {
        return 0
    }
    set changed 0
    foreach entry [lsort -real -decreasing -index 2 $ranked] {
        if {$changed >= $excess} {
            break
        }
        lassign $entry inst cell slack
        regsub {_SL$} $cell {_L} slower
        if {[get_lib_cells -quiet */$slower] eq ""} {
            continue
        }
        replace_cell $inst [get_lib_cells */$slower]
        incr changed
    }
    return $changed
}
