# ----------------------------------------------------------------------
# pins.tcl   Port pins on the die edge
# ----------------------------------------------------------------------

source flow/common.tcl

read_timing SS
read_db $build_dir/1_floorplan.odb
read_constraints
source $build_dir/pins.tcl

run_hook pins
report_stage 2_pins
write_db $build_dir/2_pins.odb
