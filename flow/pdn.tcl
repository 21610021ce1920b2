# ----------------------------------------------------------------------
# pdn.tcl   Power grid
# ----------------------------------------------------------------------

source flow/common.tcl

read_timing SS
read_db $build_dir/2_pins.odb
read_constraints

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
source flow/pdn_$level.tcl
global_connect
pdngen
if {[info procs after_grid] ne ""} {
    after_grid
}

foreach net [concat {VDD VSS} $extra_supplies] {
    check_power_grid -net $net
}

run_hook pdn
report_stage 3_pdn
write_db $build_dir/3_pdn.odb
