# ----------------------------------------------------------------------
# clock_report.tcl   Insertion delay and skew of a built clock tree
# ----------------------------------------------------------------------

source flow/common.tcl

set database    $::env(CLOCK_DB)
set report_file $::env(CLOCK_REPORT)
set part_report [expr {[info exists ::env(CLOCK_ENGINE_REPORT)] ? $::env(CLOCK_ENGINE_REPORT) : ""}]

foreach path [list $database $sdc_file {*}$part_report] {
    if {![file readable $path]} {
        error "missing input $path"
    }
}

read_corners
read_db $database
set_wires
set_wire_rc -clock -layer $clock_layer

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Extracted parasitics when given, else estimates from the placement
set parasitics "estimated from placement"
foreach scene {slow fast} {
    set name CLOCK_SPEF_[string toupper $scene]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        read_spef -corner $scene $::env($name)
        set parasitics "extracted"
    }
}
if {$parasitics ne "extracted"} {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Rising-edge arrival of the clock at a pin, midway between early and
# late as the port budgets count it, or "" where the clock does not reach
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "([get_name $clock] ^)"
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[string first $head $line] != 0} {
            continue
        }
        foreach transition {r f} {
            if {[regexp "\\m$transition (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
                set rise [lindex [$clock waveform] 0]
                return [expr {($early + $late) / 2.0 - $rise}]
            }
        }
    }
    return ""
}

proc statistics {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
}

# Macro clock pins, by master
set macro_pins $sram_clock_pins
if {$level eq "kepel_chk"} {
    dict set macro_pins chk_engine clk
    dict set macro_pins chk_pll REF
}
set macro_masters [dict keys $macro_pins]

# Insertion delay of the engine's own registers, from its report
set part_insertion {}
if {$part_report ne ""} {
    set handle [open $part_report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^registers\s+(\S+)\s+(slow|fast)\s+\d+\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> clock scene mean]} {
            dict set part_insertion $clock $scene $mean
        }
    }
    close $handle
}

set register_rows {}
set macro_rows    {}
set engine_rows   {}
set faults        {}

# pll_lock only launches the lock flag's path into its synchronizer and
# clocks no register, so it has no tree to report
set launch_only_clocks {pll_lock}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {[$clock is_virtual]} {
        continue
    }
    if {$clock_name in $launch_only_clocks} {
        if {[llength [all_registers -clock $clock_name -clock_pins]]} {
            lappend faults "$clock_name launches data only, but clocks registers"
        }
        continue
    }

    # Register sinks, without the macros
    set registers {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[get_property [$pin instance] ref_name] ni $macro_masters} {
            lappend registers $pin
        }
    }
    if {![llength $registers]} {
        lappend faults "$clock_name has no register sinks"
        continue
    }

    # all_registers also names registers that the clock reaches only
    # through a macro's arc (ref_clk through the PLL), so the sinks are
    # the pins where the clock's own edge arrives
    set arrivals {}
    foreach scene {slow fast} {
        foreach pin $registers {
            set arrival [clock_arrival $pin $clock $scene]
            if {$arrival ne ""} {
                dict set arrivals $scene $pin $arrival
            }
        }
    }
    if {![dict exists $arrivals slow]} {
        lappend faults "$clock_name: no register clock pin with an arrival"
        continue
    }

    # A built tree leaves no register on the net of the clock's source
    set source_nets [lmap net [get_nets -quiet -of_objects [get_property $clock sources]] {get_full_name $net}]
    set sinks [dict keys [dict get $arrivals slow]]
    set leaf_nets [lsort -unique [lmap net [get_nets -of_objects $sinks] {get_full_name $net}]]
    set on_root 0
    foreach net $leaf_nets {
        if {$net in $source_nets} {
            incr on_root
        }
    }
    if {$on_root} {
        lappend faults "$clock_name has no tree: its registers sit on the source net"
    }

    foreach scene {slow fast} {
        if {![dict exists $arrivals $scene]} {
            lappend faults "$clock_name at $scene: no register clock pin with an arrival"
            continue
        }
        set values [dict values [dict get $arrivals $scene]]
        lassign [statistics $values] low high mean skew
        dict set register_mean $clock_name $scene $mean
        lappend register_rows [list $clock_name $scene [llength $values] $low $high $mean $skew [llength $leaf_nets]]

        foreach master $macro_masters {
            foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
                foreach pin_name [dict get $macro_pins $master] {
                    set pin [get_pins -quiet -of_objects $cell -filter "name == $pin_name"]
                    if {$pin eq ""} {
                        lappend faults "[get_full_name $cell] has no pin $pin_name"
                        continue
                    }
                    set arrival [clock_arrival $pin $clock $scene]
                    if {$arrival eq ""} {
                        continue
                    }
                    set name [get_full_name $pin]
                    dict set macro_seen $name 1
                    lappend macro_rows [list $clock_name $scene $name $arrival [expr {$arrival - $mean}]]
                    if {$master ne "chk_engine"} {
                        continue
                    }
                    if {![dict exists $part_insertion $clock_name $scene]} {
                        lappend faults "no insertion delay of the engine's $clock_name at $scene in $part_report"
                        continue
                    }
                    set inside [dict get $part_insertion $clock_name $scene]
                    set target [expr {$mean - $inside}]
                    lappend engine_rows [list $clock_name $scene $name $arrival $inside $target [expr {$arrival - $target}]]
                }
            }
        }
    }
}

# Every macro clock pin must be reached by some clock
foreach master $macro_masters {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
        foreach pin_name [dict get $macro_pins $master] {
            set name [get_full_name $cell]/$pin_name
            if {![info exists macro_seen] || ![dict exists $macro_seen $name]} {
                lappend faults "no clock arrives at $name"
            }
        }
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $report_file w]
puts $out "# clock report, $level, [file tail $database], parasitics $parasitics"
puts $out "# arrivals in ps, rising clock edge, midway between early and late"
puts $out [format "%-10s %-10s %-6s %9s %9s %9s %9s %9s %9s" "" clock corner registers min_ps max_ps mean_ps skew_ps leaf_nets]
foreach row $register_rows {
    lassign $row clock scene count low high mean skew leaves
    puts $out [format "%-10s %-10s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9d" registers $clock $scene $count $low $high $mean $skew $leaves]
}
puts $out [format "%-10s %-10s %-6s %9s %9s  %s" "" clock corner arrival against_mean pin]
foreach row $macro_rows {
    lassign $row clock scene name arrival offset
    puts $out [format "%-10s %-10s %-6s %9.1f %9.1f  %s" macro $clock $scene $arrival $offset $name]
}
if {[llength $engine_rows]} {
    puts $out "# engine clk pin against the top registers' mean less the engine's own insertion delay"
    puts $out [format "%-10s %-10s %-6s %9s %9s %9s %9s  %s" "" clock corner arrival inside target offset pin]
    foreach row $engine_rows {
        lassign $row clock scene name arrival inside target offset
        puts $out [format "%-10s %-10s %-6s %9.1f %9.1f %9.1f %9.1f  %s" engine $clock $scene $arrival $inside $target $offset $name]
    }
}
foreach fault $faults {
    puts $out "fault $fault"
}
puts $out "complete"
close $out

if {[llength $faults]} {
    error "[llength $faults] faults, first: [lindex $faults 0]"
}
