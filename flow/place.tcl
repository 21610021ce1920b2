# ----------------------------------------------------------------------
# place.tcl   Placement, scan chains and timing repair
# ----------------------------------------------------------------------

source flow/common.tcl

read_timing SS
read_db $build_dir/4_scan.odb
read_constraints
set_wires

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $repair_dont_use
run_hook place_setup

# ----------------------------------------------------------------------
# Scan chains after a first placement
# ----------------------------------------------------------------------

global_placement -density $place_density
source flow/scan_stitch.tcl

# A buffer at every port that switches, which later repairs keep
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
report_stage 5_place_global

repair_design
detailed_placement
estimate_parasitics -placement
report_stage 5_place_design

run_hook repair_timing
repair_timing -setup -setup_margin $setup_margin

# SLVT back under its share, then repair again without it
if {[limit_slvt $slvt_share]} {
    set_dont_use [get_lib_cells */*_SL]
    repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
run_hook place_reports
report_stage 5_place
report_design_area
write_db  $build_dir/5_place.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
