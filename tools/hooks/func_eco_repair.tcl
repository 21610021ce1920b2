# ----------------------------------------------------------------------
# func_eco_repair.tcl   Repair of the ECO on extracted wires
# ----------------------------------------------------------------------

set extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
set route_args   [list -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer]

# The stage aims setup repair beyond this. A round started by a setup
# margin missed by a few ps also padded 541 narrow hold ends with 451
# buffers, against 1,500 cells that the ECO may add. Any round pads ends
# that meet hold by under the margin (RSZ-9495), 467 of them after a miss
# of 0.3 ps, so hold is repaired only where it fails: a margin just under
# 0 leaves the padding out. The stage's own scan input buffers give the
# closest hold paths their margin.
repair_routed_timing -rounds 2 -skip_design \
    -setup_margin 0 \
    -hold_margin -0.01 \
    -extract_args $extract_args \
    -route_args $route_args
