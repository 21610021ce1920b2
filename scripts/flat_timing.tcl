# ----------------------------------------------------------------------
# flat_timing.tcl   Top and engines timed flat at one corner
# ----------------------------------------------------------------------

source flow/common.tcl

set mode         $::env(SIGNOFF_MODE)
set corner       $::env(FLAT_CORNER)
lassign $::env(FLAT_PARASITICS) top_parasitics part_parasitics
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set part_netlist $::env(FLAT_ENGINE_NETLIST)
set part_spef    $::env(FLAT_ENGINE_SPEF)
set report_file  $::env(FLAT_REPORT)

foreach path [list $top_netlist $top_spef $part_netlist $part_spef $sdc_file] {
    if {![file readable $path]} {
        error "missing input $path"
    }
}

# Setup is judged at the slow corner and hold at the fast one
switch $corner {
    slow    { set lib_corner SS; set delay max; set check setup }
    fast    { set lib_corner FF; set delay min; set check hold }
    default { error "unknown corner $corner" }
}

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------

# Macro views of both levels. The engine is linked from its own
# netlist, so its abstract view stays unread.
set libraries [cell_libraries $lib_corner]
lappend libraries {*}[dict get $macro_libs $lib_corner]
set top_sdc $sdc_file
source flow/chk_engine.tcl
set sdc_file $top_sdc
lappend libraries {*}[dict get $macro_libs $lib_corner]
set part_srams [dict keys $sram_clock_pins]
foreach lib [lsort -unique $libraries] {
    if {![string match *chk_engine* $lib]} {
        read_liberty $lib
    }
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier kepel_chk

# Every leaf cell must have a timing view; taps and fill have none
set refs {}
foreach cell [get_cells -hierarchical *] {
    dict set refs [get_property $cell ref_name] 1
}
set unlinked {}
foreach ref [dict keys $refs] {
    if {$ref ne "chk_engine" && ![regexp {^(TAPCELL|FILLER|DECAP)} $ref]
            && [get_lib_cells -quiet */$ref] eq ""} {
        lappend unlinked $ref
    }
}
if {[llength $unlinked]} {
    error "cells without a timing view: $unlinked"
}

set engines [get_cells -filter "ref_name == chk_engine" *]
if {[llength $engines] != 4} {
    error "expected four engine instances, found [llength $engines]"
}

read_spef $top_spef
foreach engine $engines {
    read_spef -path [get_full_name $engine] $part_spef
}

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    set unannotated 0
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top's constraints derate only the top's macros. The engine's SRAMs
# have only a typical view too, so they get the same 10% as at the engine.
foreach sram $part_srams {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ----------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------

set pll [get_cells -hierarchical -filter "ref_name == chk_pll"]
if {[llength $pll] != 1} {
    error "expected one PLL instance, found [llength $pll]"
}
set pll_inputs [get_pins -of_objects $pll -filter "name =~ DIV* || name == BYPASS"]

set list_pins    {}
set segment_pins {}
foreach engine $engines {
    set name [get_full_name $engine]
    lappend list_pins    {*}[get_pins $name/lst_*] {*}[get_pins $name/cmt_*]
    lappend segment_pins {*}[get_pins $name/seg_*]
}

# Worst path to every endpoint of the group, or of the failing ones
proc group_paths {delay selection slack_max} {
    return [find_timing_paths -path_delay $delay {*}$selection \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
}

proc summarize {paths} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

set groups [list \
    all     {} \
    lst_cmt [list -through $list_pins] \
    seg     [list -through $segment_pins] \
    pll     [list -to $pll_inputs]]

set rows {}
set detail ""
foreach {group selection} $groups {
    if {$group eq "all"} {
        # Every endpoint is too many to list: the worst path of each
        # clock group gives WNS, the failing endpoints give TNS
        lassign [summarize [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]] worst
        lassign [summarize [group_paths $delay {} 0.0]] failing_worst total failing
        set endpoints -
    } else {
        set paths [group_paths $delay $selection 1e30]
        lassign [summarize $paths] worst total failing
        set endpoints [llength $paths]
    }
    if {$worst eq ""} {
        set worst nan
    }
    lappend rows [list $group $worst $total $endpoints $failing]
    append detail "# $group\n"
    if {$worst ne "nan"} {
        with_output_to_variable text {
            report_checks -path_delay $delay {*}$selection -group_path_count 3 -fields {slew cap}
        }
        append detail $text
    }
}

# The PLL's own check, as its Liberty gives it
set pll_check nan
if {[llength [find_timing_paths -path_delay $delay -to $pll_inputs]]} {
    with_output_to_variable text {report_checks -path_delay $delay -to $pll_inputs}
    if {[regexp "(-?\[0-9.\]+)\\s+\\S+\\s+library $check time" $text -> value]} {
        set pll_check [expr {abs($value)}]
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $report_file w]
puts $out "# flat timing, mode $mode, $corner corner, $check"
puts $out [format "%-14s %s %s %s" top $top_parasitics $top_netlist $top_spef]
puts $out [format "%-14s %s %s %s" engine $part_parasitics $part_netlist $part_spef]
puts $out [format "%-14s %s" instances [join [lmap engine $engines {get_full_name $engine}]]]
puts $out [format "%-14s %d" unannotated $unannotated]
puts $out [format "%-14s %s" pll_check_ps $pll_check]
puts $out [format "%-14s %12s %14s %10s %8s" group wns_ps tns_ps endpoints failing]
foreach row $rows {
    lassign $row group worst total endpoints failing
    if {$worst ne "nan"} {
        set worst [format %.1f $worst]
    }
    puts $out [format "%-14s %12s %14.1f %10s %8d" $group $worst $total $endpoints $failing]
}
puts $out "complete"
close $out

set out [open [file rootname $report_file].paths.rpt w]
puts $out $detail
close $out
