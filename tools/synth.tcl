# ----------------------------------------------------------------------
# synth.tcl   Synthesis of one level with gatesyn
# ----------------------------------------------------------------------

set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT)
set threads    $env(SYNTH_THREADS)

# Libraries
# The first library sets the time unit (ps), so the macros' Liberty,
# which is in ns, comes last.
foreach lib $env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops are swapped in after
# the floorplan.
set_dont_use $env(SYNTH_DONT_USE)

# Sources
set rtl_options [list -top $top]
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

# Registers
# Every register of the text keeps its own flop, so that the sign-off
# check on register names and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $env(SYNTH_SDC_HELPERS) $env(SYNTH_SDC)

# Build
set_thread_count $threads
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/synth.v

# Black boxes are written without parameters, because their layout views
# are built at their defaults.
if {[llength $env(SYNTH_BLACKBOXES)] > 0} {
    set handle [open $out_dir/synth.v r]
    set netlist [read $handle]
    close $handle
    foreach box $env(SYNTH_BLACKBOXES) {
        regsub -all -line "^(\\s*$box) #\\(\[^\n\]*\\) " $netlist {\1 } netlist
    }
    set handle [open $out_dir/synth.v w]
    puts -nonewline $handle $netlist
    close $handle
}
report_results                 > $out_dir/reports/synth_results.rpt
report_cell_usage -flat        > $out_dir/reports/synth_cells.rpt
report_estimate                > $out_dir/reports/synth_estimate.rpt
report_checks -path_count 20   > $out_dir/reports/synth_paths.rpt
report_self_check              > $out_dir/reports/synth_self_check.rpt
