# ----------------------------------------------------------------------
# eco_repair.tcl   Repair rounds of the ECO stage
# ----------------------------------------------------------------------

set extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
set route_args   [list -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer]

# After the route stage's own rounds, the ECO takes the extra rounds of
# the repair and every gain, so that a narrow miss may shorten late nets
# that go round and move the clocks of late registers.
repair_routed_timing -rounds 3 -more_rounds -all_gains \
    -setup_margin 5 \
    -hold_margin [expr {$::hold_margin / 2.0}] \
    -extract_args $extract_args \
    -route_args $route_args
