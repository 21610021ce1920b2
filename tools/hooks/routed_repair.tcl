# ----------------------------------------------------------------------
# routed_repair.tcl   Timing repair on extracted wires after routing
# ----------------------------------------------------------------------

repair_routed_timing -rounds 3 \
    -setup_margin $::setup_margin \
    -hold_margin [expr {$::hold_margin / 2.0}] \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer]
