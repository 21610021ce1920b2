# ----------------------------------------------------------------------
# final.tcl   Extraction, final reports and hand-off files
# ----------------------------------------------------------------------

source flow/common.tcl

read_corners
read_db $build_dir/9_eco.odb
set ::clock_tree_built 1
read_constraints
set_wires
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_stage 9_final
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    > $report_dir/9_final.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
    > $report_dir/9_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/9_final.limits.rpt
report_clock_skew > $report_dir/9_final.skew.rpt
report_design_area

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

write_def $build_dir/final.def
# Fill, decap and tap cells carry no logic and stay out of the netlist
set physical_cells [get_lib_cells -quiet {FILLER* DECAP* TAPCELL*}]
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc -no_timestamp $build_dir/final.sdc
write_db $build_dir/final.odb
