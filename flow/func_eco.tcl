# ----------------------------------------------------------------------
# func_eco.tcl   Functional ECO on the routed top
# ----------------------------------------------------------------------

source flow/common.tcl

set base_dir    $::env(BASE_DIR)
set eco_netlist $::env(ECO_NETLIST)
set eco_setup_margin 10     ;# ps, for the gap between flow and sign-off extraction
# Sign-off read the 1.0 top's closest scan path (+1.3 ps) about 2 ps below
# the flow, and the ECO aims at 5 ps in sign-off
set eco_hold_margin  9      ;# ps, scan inputs
set eco_hold_cell    BUFx2_ASAP7_75t_R

read_corners
read_db $base_dir/9_eco.odb
set ::clock_tree_built 1
read_constraints
set_wires
set_propagated_clock [all_clocks]

set_dont_use $repair_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
    -clock $min_clock_layer-$max_signal_layer

# ----------------------------------------------------------------------
# Routed 1.0 top on extracted wires
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco_start.spef
read_spef $build_dir/10_eco_start.spef
report_stage 10_eco_start

# ----------------------------------------------------------------------
# New netlist, placement and global route
# ----------------------------------------------------------------------

# Fillers leave room for the new cells and come back after routing
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Legalization moves only new and resized cells: every other cell of the
# 1.0 top is held in its place, and free again afterwards. The legalizer
# lets a LOCKED cell give way by a site, so they are held as FIRM (DEF FIXED).
proc legalize_changed_cells {start_cells} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            lassign [dict get $start_cells $name] status master
            if {$status eq "PLACED" && $master eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus FIRM
            }
        }
    }
    detailed_placement -use_diamond_legalizer
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 0]
        }
    }
    check_placement -verbose
}

run_hook func_eco

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}

# Cells of the 1.0 top are neither sized nor removed from here on, so
# that none of them moves; repair works on the new cells and on wires.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# The new cells go where their wires are shortest, spread only into free
# room, among the fixed cells of the 1.0 top
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
global_placement -incremental -density 0.75
legalize_changed_cells $start_cells

# Each new flop takes the nearest leaf of its own clock's tree, and the
# nearest branch of the scan enable's buffer tree, as the tree builders
# would have given it. Clock leaf nets are named after their tree
# (clknet_leaf_N_TREE); scan enable branches are the nets on the SE pins
# of the 1.0 flops.
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

proc move_to_nearest {inst pin_name branches} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    set net_name [[$pin getNet] getName]
    if {![regexp {^clknet_leaf_\d+_(.+)$} $net_name -> tree]} {
        set tree $net_name
    }
    if {$pin_name eq "SE"} {
        set tree scan_enable
    }
    lassign [$inst getLocation] fx fy
    set best ""
    set best_distance 0
    foreach branch $branches {
        lassign $branch branch_tree net x y
        if {$branch_tree ne $tree} {
            continue
        }
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || [$best getName] eq $net_name} {
        return 0
    }
    $pin disconnect
    $pin connect $best
    return 1
}

set branches {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
        set location [driver_location $net]
        if {$location ne ""} {
            lappend branches [list $tree $net {*}$location]
        }
    }
}
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && ![dict exists $scan_enable_nets [$net getName]]} {
            set location [driver_location $net]
            if {$location ne ""} {
                dict set scan_enable_nets [$net getName] 1
                lappend branches [list scan_enable $net {*}$location]
            }
        }
    }
}
set moved_enables 0
foreach inst $new_cells {
    incr moved_enables [move_to_nearest $inst SE $branches]
}
puts "new flops moved to a nearer scan enable branch: $moved_enables"

# New flops get leaf buffers of their own, as the tree builder would give
# them: groups of at most the tree's cluster size within its cluster
# diameter, each on a buffer like the nearest leaf's, fed from that leaf's
# parent net. Hung on the nearest 1.0 leaves instead, 50 new flops loaded
# one fabric leaf to 217 ps of clock slew against 60 ps, and spread over
# leaves with room they were still up to 190 ps away at the slow corner.
set clock_groups [dict create]
foreach inst $new_cells {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net_name [[$pin getNet] getName]
    if {![regexp {^clknet_leaf_\d+_(.+)$} $net_name -> tree]} {
        set tree $net_name
    }
    lassign [$inst getLocation] x y
    set bin [list $tree [expr {int($x / ($clock_cluster_diameter * 1000))}] \
                 [expr {int($y / ($clock_cluster_diameter * 1000))}]]
    dict lappend clock_groups $bin $inst
}

set leaf_buffers 0
dict for {bin members} $clock_groups {
    set tree [lindex $bin 0]
    for {set first 0} {$first < [llength $members]} {incr first $clock_cluster_size} {
        set group [lrange $members $first [expr {$first + $clock_cluster_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set cx [expr {$sum_x / [llength $group]}]
        set cy [expr {$sum_y / [llength $group]}]

        set leaf ""
        set leaf_distance 0
        foreach branch $branches {
            lassign $branch branch_tree net x y
            if {$branch_tree ne $tree} {
                continue
            }
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$leaf eq "" || $distance < $leaf_distance} {
                set leaf $net
                set leaf_distance $distance
            }
        }
        if {$leaf eq ""} {
            continue
        }
        set leaf_driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_driver [$iterm getInst]
            }
        }
        set parent [[$leaf_driver findITerm A] getNet]

        set name "eco_clkbuf_${leaf_buffers}_$tree"
        set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "eco_clknet_${leaf_buffers}_$tree"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach inst $group {
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $net
        }
        incr leaf_buffers
    }
}
puts "leaf buffers for new flops: $leaf_buffers"
legalize_changed_cells $start_cells
global_route -end_incremental
global_connect
report_stage 10_eco_groute

# ----------------------------------------------------------------------
# Detailed route and setup repair on extracted wires
# ----------------------------------------------------------------------

detailed_route -output_drc $report_dir/10_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -verbose 1

# Only the new logic misses, so repair touches its paths alone, and the
# clock tree stays.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco_routed.spef
read_spef $build_dir/10_eco_routed.spef
report_stage 10_eco_routed

global_route -start_incremental

# Design and setup repair only on nets that reach a new cell: the 1.0 top
# met every limit and its timing, and its other nets are held as they are.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
        if {![dict exists $start_cells [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {!$touched} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
# Repair legalizes its own cells, and moved 1.0 cells by a site where
# they were free to move, so they are held for it
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
repair_design

repair_timing -setup -setup_margin $eco_setup_margin \
    -skip_buffer_removal -skip_cell_moves -skip_placing_again
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Scan paths run from a flop's output straight into the next flop, and
# sign-off reads their hold closest. Each scan input under the margin
# gets one buffer beside its flop.
set hold_buffers 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SI"} {
        continue
    }
    set flop [$block findInst [get_full_name [get_property $pin instance]]]
    lassign [$flop getLocation] x y
    set held [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_scan_hold -net_name eco_scan_hold
    $flop setDoNotTouch $held
    incr hold_buffers
}
puts "scan inputs buffered for hold: $hold_buffers"
legalize_changed_cells $start_cells
global_route -end_incremental
global_connect

detailed_route -output_drc $report_dir/10_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -verbose 1

# The routed repair places its own cells; the 1.0 cells stay where they are
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held_cells $inst
    }
}
run_hook func_eco_repair
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}

filler_placement $fill_cells
global_connect
check_placement -verbose

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# Cells added and removed, by name, for the record and the frozen check
set out [open $report_dir/10_eco_cells.rpt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match {FILLER*} $master] || [string match {DECAP*} $master]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        puts $out "added   $name $master"
    } elseif {[lindex [dict get $start_cells $name] 1] ne $master} {
        puts $out "resized $name $master"
    }
}
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
        puts $out "removed $name"
    }
}
close $out

report_stage 10_eco
write_db $build_dir/9_eco.odb
