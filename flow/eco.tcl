# ----------------------------------------------------------------------
# eco.tcl   Last timing repair on the routed database
# ----------------------------------------------------------------------

source flow/common.tcl

read_corners
read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_constraints
set_wires
set_propagated_clock [all_clocks]

set_dont_use $repair_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
    -clock $min_clock_layer-$max_signal_layer

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

# Read back as the final stage does, so that both corners get the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco_start.spef
read_spef $build_dir/9_eco_start.spef
report_stage 9_eco_start

# A routed level that meets setup and hold passes through unchanged
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1]]
set hold_misses  [llength [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1]]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Fillers leave room for new and resized cells, and come back after
if {$setup_misses > 0 || $hold_misses > 0} {
    remove_fillers
    run_hook eco_repair
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
} else {
    puts "nothing to repair"
}

report_stage 9_eco
write_db $build_dir/9_eco.odb
