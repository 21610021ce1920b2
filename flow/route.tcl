# ----------------------------------------------------------------------
# route.tcl   Global and detailed routing, fill
# ----------------------------------------------------------------------

source flow/common.tcl

read_corners
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_wires
set_propagated_clock [all_clocks]

set_dont_use $repair_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
    -clock $min_clock_layer-$max_signal_layer
global_connect

# ----------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------

set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
global_route -guide_file $build_dir/route.guide \
    -congestion_iterations 50 \
    -congestion_report_file $report_dir/7_congestion.rpt
estimate_parasitics -global_routing
report_stage 7_groute_initial

# Timing repair alone: a design repair here buffered thousands of nets
# that break no limit and cost the top 110 ps of setup.
run_hook groute_repair
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_stage 7_groute
write_db $build_dir/7_groute.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $report_dir/8_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -verbose 1

# Repair on extracted wires, where the router offers it
run_hook routed_repair

# Fillers after the last cell moved
filler_placement $fill_cells
global_connect
check_placement -verbose

report_stage 8_route
write_db $build_dir/8_route.odb
