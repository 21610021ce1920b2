# ----------------------------------------------------------------------
# checks.tcl   Integration checks on the routed level, one mode
# ----------------------------------------------------------------------

source flow/common.tcl

set mode $::env(SIGNOFF_MODE)
read_timing SS
read_db $build_dir/final.odb
set ::clock_tree_built 1
puts "constraints of mode $mode"
read_constraints
puts "constraints read"
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set block [ord::get_db_block]
set out [open $report_dir/10_checks_$mode.rpt w]

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------

# A name that matches nothing is told as a warning while the constraints
# are read, between the two markers above in the log.
check_setup -verbose -unconstrained_endpoints > $report_dir/10_unconstrained_$mode.rpt
set handle [open $report_dir/10_unconstrained_$mode.rpt]
set unconstrained 0
set unused_inputs  0
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    # An input port that nothing reads ends no path, but is listed too
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        incr unused_inputs
        continue
    }
    incr unconstrained
}
close $handle
puts $out [format "%-24s %d" unconstrained_endpoints $unconstrained]
puts $out [format "%-24s %d" unused_input_ports $unused_inputs]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Inside the core, on the placement grid, and clear of each other
set core [$block getCoreArea]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro outside the core: [$inst getName]"
        incr illegal
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "macro not fixed: [$inst getName] [$inst getPlacementStatus]"
        incr illegal
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "macros overlap: [$inst getName] [$other getName]"
            incr illegal
        }
    }
    lappend macros $inst
}
puts $out [format "%-24s %d" illegal_macros $illegal]

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Supply pins on no net, and grids that fall apart
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "supply [$net getName]: $message"
        incr unconnected
    }
}
puts $out [format "%-24s %d" unconnected_supplies $unconnected]

# ----------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        puts "unrouted: [$net getName]"
        incr unrouted
    }
}
puts $out [format "%-24s %d" unrouted_nets $unrouted]
close $out
