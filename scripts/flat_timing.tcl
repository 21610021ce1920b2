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
set report_root  [file rootname $report_file]

foreach path [list $top_netlist $top_spef $part_netlist $part_spef $sdc_file] {
    if {![file readable $path]} {
        error "missing input $path"
    }
}

# Setup and hold are both judged in the session of each corner
switch $corner {
    slow    { set lib_corner SS }
    fast    { set lib_corner FF }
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

# A session holds one corner only. With two, a generated clock (core_clk
# in shift) would take its latency from both.
set scenes [sta::scenes]
if {[llength $scenes] != 1} {
    error "expected one timing corner in the session, found [llength $scenes]"
}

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
set engine_names [lmap engine $engines {get_full_name $engine}]

read_spef $top_spef
foreach name $engine_names {
    read_spef -path $name $part_spef
}

# ----------------------------------------------------------------------
# Drivers without parasitics
# ----------------------------------------------------------------------

# Each driver without parasitics must fall in a class that explains it.
# A driver whose net reaches a load and has no parasitics is a net that
# the SPEF misses or names differently, and fails the run.
set classes {
    open_output  "output pin on no net, so nothing is wired or timed"
    no_load      "net of its driver alone, so routing draws no wire and extraction writes no entry"
    unexplained  "net with a load but no parasitics"
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unread parasitic annotation report: $annotation"
}

set counts [dict create open_output 0 no_load 0 unexplained 0]
set listed 0
set out [open $report_root.unannotated.rpt w]
puts $out [format "# %-12s %-7s %-40s %-50s %s" class level net pin cell]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    set level top
    set net_name -
    set cell -
    if {[llength $pin] != 1} {
        set class unexplained
    } else {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            set class open_output
        } elseif {[llength [get_pins -of_objects $net]] == 1 && [get_ports -quiet -of_objects $net] eq ""} {
            set class no_load
        } else {
            set class unexplained
        }
        if {$net ne ""} {
            set net_name [get_full_name $net]
        }
    }
    foreach engine $engine_names {
        if {[string match $engine/* $name]} {
            set level engine
            regsub "^$engine/" $net_name {} net_name
        }
    }
    dict incr counts $class
    puts $out [format "%-14s %-7s %-40s %-50s %s" $class $level $net_name $name $cell]
    if {$class eq "unexplained"} {
        puts "unexplained driver without parasitics: $name ($cell, net $net_name)"
    }
}
close $out

if {$listed != $unannotated + $partial} {
    error "parasitic annotation lists $listed drivers, its counts give [expr {$unannotated + $partial}]"
}
foreach {class reason} $classes {
    puts [format "unannotated %-12s %6d  %s" $class [dict get $counts $class] $reason]
}
if {$partial > 0} {
    error "$partial drivers have parasitics on part of their net only"
}
if {[dict get $counts unexplained] > 0} {
    error "[dict get $counts unexplained] drivers without parasitics fall in no listed class ($report_root.unannotated.rpt)"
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
foreach name $engine_names {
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
foreach {check delay} {setup max hold min} {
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
        lappend rows [list $check $group $worst $total $endpoints $failing]
        append detail "# $check $group\n"
        if {$worst ne "nan"} {
            with_output_to_variable text {
                report_checks -path_delay $delay {*}$selection -group_path_count 3 -fields {slew cap}
            }
            append detail $text
        }
    }
}

# ----------------------------------------------------------------------
# Engine ports
# ----------------------------------------------------------------------

# Mean clock arrival at each engine's registers, midway between early
# and late, which the engine's port budgets count from. SRAMs and clock
# gates are not registers of the tree.
set clock_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set arrivals {}
foreach name $engine_names {
    set sum 0.0
    set count 0
    foreach pin $clock_pins {
        if {![string match $name/* [get_full_name $pin]]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]
                || [get_property $cell is_clock_gate]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "no clocked registers found in $name"
    }
    dict set arrivals $name [list [expr {$sum / $count}] $count]
}

# Arrival, required time and slack at every engine pin. A pin on a net
# shows the times of the net's driver.
proc pin_time {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    return [format %.1f $value]
}

set out [open $report_root.ports.rpt w]
puts $out [format "# %-10s %-20s %-9s %11s %12s %9s %11s %12s %9s" instance pin direction \
    arrival_max required_max slack_max arrival_min required_min slack_min]
foreach name $engine_names {
    foreach pin [get_pins $name/*] {
        set port [get_property $pin name]
        if {$port eq "clk"} {
            continue
        }
        set values [lmap property {arrival_max required_max slack_max arrival_min required_min slack_min} {
            pin_time $pin $property
        }]
        puts $out [format "%-12s %-20s %-9s %11s %12s %9s %11s %12s %9s" $name $port \
            [get_property $pin direction] {*}$values]
    }
}
close $out

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $report_file w]
puts $out "# flat timing, mode $mode, $corner corner"
puts $out [format "%-14s %s %s %s" top $top_parasitics $top_netlist $top_spef]
puts $out [format "%-14s %s %s %s" engine $part_parasitics $part_netlist $part_spef]
puts $out [format "%-14s %s" instances [join $engine_names]]
puts $out [format "%-14s %s %d" library $lib_corner [llength $scenes]]
puts $out [format "%-14s %.1f" period_ps [get_property [get_clocks core_clk] period]]
foreach {class reason} $classes {
    puts $out [format "%-14s %-12s %6d  %s" unannotated $class [dict get $counts $class] $reason]
}
puts $out [format "%-14s %d" partially $partial]
dict for {name figures} $arrivals {
    puts $out [format "%-14s %-12s %8.1f %6d" arrival $name {*}$figures]
}
puts $out [format "%-6s %-8s %12s %14s %10s %8s" check group wns_ps tns_ps endpoints failing]
foreach row $rows {
    lassign $row check group worst total endpoints failing
    if {$worst ne "nan"} {
        set worst [format %.1f $worst]
    }
    puts $out [format "%-6s %-8s %12s %14.1f %10s %8d" $check $group $worst $total $endpoints $failing]
}
puts $out "complete"
close $out

set out [open $report_root.paths.rpt w]
puts $out $detail
close $out
