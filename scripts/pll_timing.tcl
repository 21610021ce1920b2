# ----------------------------------------------------------------------
# pll_timing.tcl   PLL divider and bypass checks at REF
# ----------------------------------------------------------------------

source flow/common.tcl

set view        $::env(PLL_VIEW)
set corner      $::env(PLL_CORNER)
set report_file $::env(PLL_REPORT)
set top_netlist $::env(PLL_TOP_NETLIST)
set top_spef    $::env(PLL_TOP_SPEF)

switch $corner {
    slow    { set lib_corner SS }
    fast    { set lib_corner FF }
    default { error "unknown corner $corner" }
}

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------

# The routed top alone links the engines from their timing views. The
# flat view links them from their own netlist and SPEF instead.
set libraries [concat [cell_libraries $lib_corner] [dict get $macro_libs $lib_corner]]
if {$view eq "flat"} {
    set top_sdc $sdc_file
    source flow/chk_engine.tcl
    set sdc_file $top_sdc
    set part_srams [dict keys $sram_clock_pins]
    lappend libraries {*}[dict get $macro_libs $lib_corner]
    set libraries [lsearch -all -inline -not $libraries *chk_engine*]
} elseif {$view ne "top"} {
    error "unknown view $view"
}
foreach lib [lsort -unique $libraries] {
    read_liberty $lib
}

if {$view eq "flat"} {
    read_verilog $::env(PLL_ENGINE_NETLIST)
    read_verilog $top_netlist
    link_design -hier kepel_chk
} else {
    read_verilog $top_netlist
    link_design kepel_chk
}

# One corner in the session, so that no clock takes latency from two
if {[llength [sta::scenes]] != 1} {
    error "expected one timing corner in the session, found [llength [sta::scenes]]"
}

read_spef $top_spef
if {$view eq "flat"} {
    set engines [get_cells -filter "ref_name == chk_engine" *]
    if {[llength $engines] != 4} {
        error "expected four engine instances, found [llength $engines]"
    }
    foreach engine $engines {
        read_spef -path [get_full_name $engine] $::env(PLL_ENGINE_SPEF)
    }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The engine's SRAMs carry the same 10% as at the engine
if {$view eq "flat"} {
    foreach sram $part_srams {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
        set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
    }
}

# ----------------------------------------------------------------------
# DIV and BYPASS
# ----------------------------------------------------------------------

set pll [get_cells -hierarchical -filter "ref_name == chk_pll"]
if {[llength $pll] != 1} {
    error "expected one PLL instance, found [llength $pll]"
}
set pins [get_pins -of_objects $pll -filter "name =~ DIV* || name == BYPASS"]
if {[llength $pins] != 9} {
    error "expected DIV\[7:0\] and BYPASS on the PLL, found [llength $pins] pins"
}

set out [open $report_file w]
puts $out "# PLL timing, view $view, $corner corner"
puts $out [format "%-10s %s %s" netlist $top_netlist $top_spef]
puts $out [format "%-10s %s %d" library $lib_corner [llength [sta::scenes]]]
puts $out [format "%-10s %-6s %8s %9s %-10s %-10s %s" pin check library slack launch capture startpoint]
foreach pin [lsort -dictionary [lmap pin $pins {get_property $pin name}]] {
    set object [get_pins -of_objects $pll -filter "name == $pin"]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -to $object]
        if {[llength $paths] == 0} {
            puts $out [format "%-10s %-6s %8s %9s %-10s %-10s %s" $pin $check - - - - -]
            continue
        }
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        with_output_to_variable text {report_checks -path_delay $delay -to $object}
        set library -
        regexp "(-?\[0-9.\]+)\\s+\\S+\\s+library $check time" $text -> library
        set clocks [regexp -all -inline {clocked by (\S+)\)} $text]
        set launch  [lindex $clocks 1]
        set capture [lindex $clocks 3]
        set startpoint [get_full_name [get_property $path startpoint]]
        puts $out [format "%-10s %-6s %8s %9.1f %-10s %-10s %s" $pin $check \
            [expr {$library eq "-" ? "-" : [format %.1f [expr {abs($library)}]]}] \
            $slack $launch $capture $startpoint]
    }
}
puts $out "complete"
close $out
