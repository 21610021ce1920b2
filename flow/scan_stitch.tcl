# ----------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by location
# ----------------------------------------------------------------------

# Sourced after the first global placement. Each chain holds flops of
# one clock domain only, so no lockup latch is needed.

set block [ord::get_db_block]

# Clock source of a flop: the port or macro pin behind buffers,
# inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
            set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
            set net [[$inst findITerm $pin] getNet]
            continue
        }
        return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    return none
}

proc flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    lassign [flop_location $inst] x y
    dict lappend domains $source [list $inst $x $y]
}

# Each clock source takes the chains that the scan map of the constraints
# gives its clock; the first entry that matches binds.
set groups [dict create]
dict for {source flops} $domains {
    set entry ""
    foreach {pattern first last} $scan_plan {
        if {[string match $pattern $source]} {
            set entry [list $first $last]
            break
        }
    }
    if {$entry eq ""} {
        error "no scan chains for clock source $source"
    }
    if {[dict exists $groups $entry]} {
        error "clock sources [dict get $groups $entry sources] and $source would share chains $entry"
    }
    dict set groups $entry sources $source
    dict set groups $entry flops $flops
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

# A domain's flops are cut into vertical stripes of equal count, one per
# chain. A chain runs north through the west half of its stripe and back
# south through the east half, so both ends lie near the south edge.
proc order_stripe {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -index 2 -decreasing [lrange $by_x $half end]]
    return [concat $north $south]
}

proc is_sync_first_stage {inst} {
    global sync_first_stage
    foreach pattern $sync_first_stage {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set chains {}
set chains_over_limit 0
dict for {entry group} $groups {
    lassign $entry first_chain last_chain
    set source [dict get $group sources]
    set share [expr {$last_chain - $first_chain + 1}]
    set flops [lsort -integer -index 1 [dict get $group flops]]
    set count [llength $flops]
    for {set stripe 0} {$stripe < $share} {incr stripe} {
        set first [expr {$stripe * $count / $share}]
        set last  [expr {($stripe + 1) * $count / $share - 1}]
        set chain [order_stripe [lrange $flops $first $last]]
        # A chain over the limit is stitched and reported, so that the
        # layout goes on while the chain count is settled.
        if {[llength $chain] > $scan_chain_limit} {
            puts "WARNING: chain of $source holds [llength $chain] flops, over $scan_chain_limit"
            incr chains_over_limit
        }
        # Never end a chain on a synchronizer's first stage
        for {set end [expr {[llength $chain] - 1}]} {$end >= 0} {incr end -1} {
            if {![is_sync_first_stage [lindex $chain $end 0]]} {
                break
            }
        }
        if {$end < 0} {
            error "chain of $source holds only synchronizer first stages"
        }
        if {$end != [llength $chain] - 1} {
            set tail [lindex $chain $end]
            set chain [lreplace $chain $end $end]
            lappend chain $tail
        }
        lappend chains [list [expr {$first_chain + $stripe}] $source $chain]
    }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__qn"]
        $iterm connect $net
    }
    return $net
}

# A scan output port leaves its tie cell for the chain's last flop
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set readers 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    set used 0
                    foreach pin [$tie getITerms] {
                        if {[$pin getNet] ne "NULL" && [$pin isOutputSignal]} {
                            set used 1
                        }
                    }
                    if {!$used} {
                        odb::dbInst_destroy $tie
                    }
                }
            }
            odb::dbNet_destroy $old
        }
    }
}

set out [open $report_dir/scan_chains.rpt w]
puts $out [format "%-8s %-10s %-10s %8s  %s" chain scan_in scan_out flops clock]
foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry port_index source chain
    set previous [port_net $block "scan_in\[$port_index\]"]
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }
    drive_port $block "scan_out\[$port_index\]" $previous
    puts $out [format "%-8d %-10s %-10s %8d  %s" $port_index \
        "scan_in\[$port_index\]" "scan_out\[$port_index\]" [llength $chain] $source]
}
if {$chains_over_limit > 0} {
    puts $out "FAIL: $chains_over_limit chains over the limit of $scan_chain_limit flops"
}
close $out
puts "stitched [llength $chains] chains"
