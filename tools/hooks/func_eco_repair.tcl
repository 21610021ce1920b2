# ----------------------------------------------------------------------
# func_eco_repair.tcl   Repair of the ECO on extracted wires
# ----------------------------------------------------------------------

set extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
set route_args   [list -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer]

repair_routed_timing -rounds 2 -skip_design \
    -setup_margin 5 \
    -hold_margin [expr {$::hold_margin / 2.0}] \
    -extract_args $extract_args \
    -route_args $route_args
