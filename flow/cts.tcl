# ----------------------------------------------------------------------
# cts.tcl   Clock trees, then setup and hold repair
# ----------------------------------------------------------------------

source flow/common.tcl

read_corners
read_db $build_dir/5_place.odb
read_constraints
set_wires

# Clock wires on M5, not the platform's average
set_wire_rc -clock -layer $clock_layer

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $repair_dont_use
run_hook cts_setup

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder gives SRAMs a tree of their own, clocked well ahead
# of the registers, which costs many hold buffers. Their clock pins are
# taken off before the tree is built and joined to the nearest leaf
# buffer of the register tree afterwards.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_clock_pins $master]} {
        continue
    }
    foreach pin_name [dict get $sram_clock_pins $master] {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $detached]"

# ----------------------------------------------------------------------
# Register tree behind a trunk buffer
# ----------------------------------------------------------------------

# Hardened blocks take their clock early by their own insertion delay.
# In one tree the registers' branches carry that extra delay below the
# point where they part, so the 5% derate acts on it between launch and
# capture. Behind a buffer of their own, the registers share it on the
# trunk instead, where the tree builder balances them against the blocks.
if {[info exists register_tree_cell] && $register_tree_cell ne ""} {
    set trunk_master [[ord::get_db] findMaster $register_tree_cell]
    set trunk_count 0
    foreach net [$block getNets] {
        set block_pins 0
        set clock_pins 0
        set moved {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                incr block_pins
            } else {
                lappend moved $iterm
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    incr clock_pins
                }
            }
        }
        if {$block_pins == 0 || $clock_pins < 2} {
            continue
        }
        incr trunk_count
        set buffer [odb::dbInst_create $block $trunk_master register_trunk_$trunk_count]
        set trunk_net [odb::dbNet_create $block register_trunk_net_$trunk_count]
        $trunk_net setSigType CLOCK
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $moved {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $trunk_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $trunk_net
        $buffer setLocation [expr {int($sum_x / [llength $moved])}] [expr {int($sum_y / [llength $moved])}]
        $buffer setPlacementStatus PLACED
        puts [format "%s: %d block clock pins stay on the trunk, %d register pins behind %s" \
            [$net getName] $block_pins [llength $moved] [$buffer getName]]
    }
    detailed_placement
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter

# Each detached pin gets a buffer of its own beside it, driven from the
# parent of the nearest leaf buffer, so that the SRAM is clocked at the
# same depth as the registers around it and its large clock pin does not
# slow a leaf net.
proc leaf_drivers_of {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [$block findNet $root_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set out_net [[$inst findITerm Y] getNet]
            set below 0
            foreach load [$out_net getITerms] {
                if {[$load isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[[$load getInst] getMaster] getName]]} {
                    set below 1
                }
            }
            if {$below} {
                lappend pending $out_net
            } else {
                lappend leaves $inst
            }
        }
    }
    return $leaves
}

set driver_master [[ord::get_db] findMaster $sram_clock_driver]
set leaf_cache {}
set count 0
foreach entry $detached {
    lassign $entry iterm root_name
    if {![dict exists $leaf_cache $root_name]} {
        dict set leaf_cache $root_name [leaf_drivers_of $root_name]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaf_cache $root_name] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set parent [$block findNet $root_name]
    } else {
        set parent [[$best findITerm A] getNet]
    }
    incr count
    set buffer [odb::dbInst_create $block $driver_master sram_clkbuf_$count]
    set net [odb::dbNet_create $block sram_clknet_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # Beside the pin, outside the macro and its halo
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - [$driver_master getWidth] - 3000}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 3000}]
    }
    $buffer setLocation $buffer_x [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s driven by %s from %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$buffer getName] [$parent getName]]
}
detailed_placement

# Early registers
if {![info exists early_clock_registers]} {
    set early_clock_registers {}
}
foreach pattern $early_clock_registers {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set leaf_net [$iterm getNet]
        set leaf_driver [[$leaf_net getFirstOutput] getInst]
        set parent_net [[$leaf_driver findITerm A] getNet]
        $iterm disconnect
        $iterm connect $parent_net
        puts [format "%s/CLK moved from %s up to %s" [$inst getName] [$leaf_net getName] [$parent_net getName]]
    }
}

# ----------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------

# The constraints are read again so that the port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 6_cts_tree

repair_clock_nets
detailed_placement
estimate_parasitics -placement

run_hook cts_repair
repair_timing -setup -setup_margin $setup_margin
if {[limit_slvt $slvt_share]} {
    set_dont_use [get_lib_cells */*_SL]
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_clock_skew > $report_dir/6_cts.skew.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/6_cts.hold.rpt
write_db $build_dir/6_cts.odb
