# ----------------------------------------------------------------------
# routed_repair.tcl   Tree and timing repair on extracted wires
# ----------------------------------------------------------------------

set extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
set route_args   [list -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer]

# The level's price of area against period, as at the tree stage
if {[info exists ::area_per_period]} {
    set_opt_config -area_per_period $::area_per_period
}

# The routed tree of the top spread its registers over 78 ps against
# the 20 ps bound of the tree stage, so it is evened out on extracted
# wires first
repair_clock_tree -max_skew $::clock_max_skew -rounds 2 \
    -route_args $route_args -extract_args $extract_args

repair_routed_timing -rounds 3 \
    -setup_margin $::setup_margin \
    -hold_margin [expr {$::hold_margin / 2.0}] \
    -extract_args $extract_args \
    -route_args $route_args
