# ----------------------------------------------------------------------
# func_eco.tcl   Functional ECO on the routed top
# ----------------------------------------------------------------------

source flow/common.tcl

set base_dir    $::env(BASE_DIR)
set eco_netlist $::env(ECO_NETLIST)
set eco_setup_margin 10     ;# ps, for the gap between flow and sign-off extraction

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
# 1.0 top is held in its place, and free again afterwards.
proc legalize_changed_cells {start_cells} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            lassign [dict get $start_cells $name] status master
            if {$status eq "PLACED" && $master eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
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

# The new cells go where their wires are shortest, spread only into free
# room, among the fixed cells of the 1.0 top
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_placement -incremental -density 0.75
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

# Only the new logic misses, so repair touches its paths alone. Cells of
# the 1.0 top may be sized but not moved or removed, and the clock tree
# stays.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco_routed.spef
read_spef $build_dir/10_eco_routed.spef
report_stage 10_eco_routed

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin \
    -skip_buffer_removal -skip_cell_moves -skip_placing_again
legalize_changed_cells $start_cells
global_route -end_incremental
global_connect

detailed_route -output_drc $report_dir/10_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -verbose 1

run_hook func_eco_repair

filler_placement $fill_cells
global_connect
check_placement -verbose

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
