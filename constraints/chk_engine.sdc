# ----------------------------------------------------------------------
# chk_engine.sdc   Engine partition timing constraints, every mode
# ----------------------------------------------------------------------

# Sign-off names the mode (func or shift). Without it the flow gets the
# functional clock with the test pins left free, so that shift paths
# are repaired for hold in the same run.
set sdc_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# Times in ps, capacitances in fF

# ======================================================================
# Clock
# ======================================================================

# Core clock at the partition's own port; the top bypasses the PLL in shift
if {$sdc_mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 709.2
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ======================================================================
# Test mode
# ======================================================================

if {$sdc_mode eq "func"} {
    # Functional operation: the top holds test_mode, scan_en and every scan input low
    set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift: test_mode disables the buffer SRAMs, and scan_en selects the chains
    set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
    # The flow times capture and shift paths in one run, so the two static test pins stay untimed there
    set_false_path -from [get_ports {test_mode scan_en}]
}

# ======================================================================
# Drivers, loads and derates
# ======================================================================

# Drivers and loads of the top's cells
# The timing views are written with SDC_WITHOUT_DRIVERS set, because a
# driving cell on clk would be counted into every arc of the abstract.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer SRAMs have only a typical view, so they carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ======================================================================
# Port budgets
# ======================================================================

# Every port is registered inside the partition and meets a register of
# the top on the same core clock edge. The outside share of the period
# is the input or output delay; the rest, less uncertainty, is inside.
# The reset input fans out to most flops, so the larger share of its
# period lies inside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Segment bus from the dispatch stage, and decisions from the commit unit
set segment_inputs [get_ports {seg_valid seg_data* seg_warm seg_first seg_last seg_bytes* seg_obj_first seg_obj_last seg_strict* seg_loose*}]
set commit_inputs  [get_ports {cmt_accept cmt_rerun cmt_start* cmt_length* cmt_free}]
set_input_delay {*}$core -max [expr {0.60 * $core_period}] $segment_inputs
set_input_delay {*}$core -min 0                            $segment_inputs
set_input_delay {*}$core -max [expr {0.60 * $core_period}] $commit_inputs
set_input_delay {*}$core -min 0                            $commit_inputs

# Slot release and work left to the dispatch, list entries to the commit unit
set segment_outputs [get_ports {seg_release seg_left*}]
set list_outputs    [get_ports {lst_valid lst_offset* lst_cut lst_hit lst_strict lst_end lst_overflow}]
set_output_delay {*}$core -max [expr {0.60 * $core_period}] $segment_outputs
set_output_delay {*}$core -min 0                            $segment_outputs
set_output_delay {*}$core -max [expr {0.60 * $core_period}] $list_outputs
set_output_delay {*}$core -min 0                            $list_outputs

# Synchronous reset from the top's core reset synchronizer
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0                            [get_ports rst_n]

# Scan chains
# In functional operation only the scan outputs switch.
if {$sdc_mode ne "func"} {
    set_input_delay {*}$core -max [expr {0.60 * $core_period}] [get_ports scan_in*]
    set_input_delay {*}$core -min 0                            [get_ports scan_in*]
}
set_output_delay {*}$core -max [expr {0.60 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0                            [get_ports scan_out*]
