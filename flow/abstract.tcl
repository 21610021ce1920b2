# ----------------------------------------------------------------------
# abstract.tcl   Engine LEF and timing view of one corner
# ----------------------------------------------------------------------

source flow/common.tcl

set corner   $::env(CORNER)
set view_dir $build_dir/abstract
file mkdir $view_dir

# LEF from the routed engine
if {$corner eq "LEF"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    exit
}

# The constraints leave out set_driving_cell for the views, because the
# model would count the port's driving cell into every arc.
set ::env(SDC_WITHOUT_DRIVERS) 1

# One corner per session, so that each view holds its own delays
read_timing $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_wires
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name ${level}_${corner} -cell_name $level $view_dir/${level}_${corner}.lib
