# ----------------------------------------------------------------------
# eco_repair.tcl   Repair rounds of the ECO stage
# ----------------------------------------------------------------------

set extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
set route_args   [list -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer]

# The level's price of area against period, as at the tree stage
if {[info exists ::area_per_period]} {
    set_opt_config -area_per_period $::area_per_period
}

# After the route stage's own rounds, the ECO takes the extra rounds of
# the repair and every gain, so that a narrow miss may shorten late nets
# that go round and move the clocks of late registers.
# Slew and capacitance stay with the route stage's repair: on the routed
# top, repair_design put about 1,000 buffers on pins at their limits in
# every round and each round was undone (RCX-0912, -27.6 ps left).
repair_routed_timing -rounds 3 -more_rounds -all_gains -skip_design \
    -setup_margin 5 \
    -hold_margin [expr {$::hold_margin / 2.0}] \
    -extract_args $extract_args \
    -route_args $route_args
