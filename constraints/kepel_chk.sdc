# ----------------------------------------------------------------------
# kepel_chk.sdc   Top-level timing constraints, every mode
# ----------------------------------------------------------------------

# Sign-off names the mode (func or shift). Without it the flow gets the
# functional clocks with the test pins left free, so that shift paths
# are repaired for hold in the same run.
set sdc_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# Times in ps, capacitances in fF

# PLL instance, found by its cell so that flat and hierarchical names serve
set pll [get_full_name [get_cells -hierarchical -filter "ref_name == chk_pll"]]

# ======================================================================
# Clocks
# ======================================================================

# Reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 25 [get_clocks ref_clk]
set_clock_uncertainty -hold  8  [get_clocks ref_clk]

# Fabric clock
if {$sdc_mode eq "shift"} {
    set fab_period 10000
} else {
    set fab_period 1000
}
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# Core clock
if {$sdc_mode eq "shift"} {
    # test_mode forces the PLL bypass, so the core clock is the reference passed through the PLL's REF to CLKOUT arc
    create_generated_clock -name core_clk -combinational -source [get_ports ref_clk] [get_pins $pll/CLKOUT]
} else {
    # The PLL output is the source of the core clock (DIV 141, 709.2 ps); its 12 ps period jitter lies within the uncertainty
    create_clock -name core_clk -period 709.2 [get_pins $pll/CLKOUT]
}
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Lock flag. The data sheet gives LOCK as asynchronous, so the PLL's view
# has no arc to it. A clock of its own on the pin starts the path to the
# lock synchronizer, so that the crossing bound below has a launch.
create_clock -name pll_lock -period 10000 [get_pins $pll/LOCK]
set_clock_uncertainty -setup 25 [get_clocks pll_lock]
set_clock_uncertainty -hold  8  [get_clocks pll_lock]

# ======================================================================
# Test mode
# ======================================================================

if {$sdc_mode eq "func"} {
    # Functional operation: the tester holds test_mode, scan_en and every scan input low
    set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift: test_mode bypasses the PLL and disables the SRAMs, and scan_en selects the chains
    set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
    # The flow times capture and shift paths in one run, so the two static test pins stay untimed there
    set_false_path -from [get_ports {test_mode scan_en}]
}

# ======================================================================
# Drivers, loads and derates
# ======================================================================

# Board drivers and loads
# The timing views are written with SDC_WITHOUT_DRIVERS set, because a
# driving cell on a clock port would be counted into every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, and the PLL's views come from its
# data sheet, so both carry 10% each way.
foreach macro {fakeregfile_64x64 fakeram7_256x256 chk_pll} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ======================================================================
# Port budgets
# ======================================================================

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Fabric interface, south edge
set fab          [at_mean_arrival fab_clk]
set fab_inputs   [get_ports {in_valid in_first in_last in_bytes* in_obj* in_data*}]
set fab_outputs  [get_ports {out_valid out_last out_cut* out_data* dsc_valid dsc_abort dsc_obj* dsc_offset* dsc_length*}]
set fab_ready_in [get_ports {out_ready dsc_ready}]

set_input_delay  {*}$fab -max 450 $fab_inputs
set_input_delay  {*}$fab -min 0   $fab_inputs
set_input_delay  {*}$fab -max 400 $fab_ready_in
set_input_delay  {*}$fab -min 0   $fab_ready_in
set_output_delay {*}$fab -max 450 $fab_outputs
set_output_delay {*}$fab -min 0   $fab_outputs
set_output_delay {*}$fab -max 400 [get_ports in_ready]
set_output_delay {*}$fab -min 0   [get_ports in_ready]

# Register interface, north edge
set ref         [at_mean_arrival ref_clk]
set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$ref -max 5000 $reg_inputs
set_input_delay  {*}$ref -min 0    $reg_inputs
set_output_delay {*}$ref -max 5000 $reg_outputs
set_output_delay {*}$ref -min 0    $reg_outputs

# Test interface, north edge
# Chains 0 to 31 are the engines' and 32 to 46 the top's core flops,
# 47 to 49 hold the fabric flops and 50 the reference flops. Shift
# gives the tester 3 ns of the 10 ns cycle each way. In functional
# operation the scan outputs still switch, but nothing outside samples
# them: sign-off, which wants a budget on every output, gets 10 ps, and
# the flow none.
if {$sdc_mode eq "shift"} {
    set scan_budget 3000
} elseif {$sdc_mode eq "func"} {
    set scan_budget 10
} else {
    set scan_budget 0
}
foreach {clock first last} {core_clk 0 46 fab_clk 47 49 ref_clk 50 50} {
    set chain_inputs  {}
    set chain_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_inputs  "scan_in\[$chain\]"
        lappend chain_outputs "scan_out\[$chain\]"
    }
    set edge [at_mean_arrival $clock]
    if {$sdc_mode ne "func"} {
        set_input_delay {*}$edge -max $scan_budget [get_ports $chain_inputs]
        set_input_delay {*}$edge -min 0            [get_ports $chain_inputs]
    }
    set_output_delay {*}$edge -max $scan_budget [get_ports $chain_outputs]
    set_output_delay {*}$edge -min 0            [get_ports $chain_outputs]
}

# ======================================================================
# Resets and PLL status
# ======================================================================

# The reset ports assert asynchronously and release through a reset
# synchronizer in every domain that they clear: bound the path to the
# synchronizers, and drop removal because the release is resynchronized.
set reset_ports [get_ports {core_rst_n fab_rst_n ref_rst_n}]
set_max_delay 709 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# LOCK enters a two-flop synchronizer on ref_clk, so bound the wire to
# its first stage as a crossing and drop the hold check.
set_max_delay 709 -ignore_clock_latency -from [get_clocks pll_lock]
set_false_path -hold -from [get_clocks pll_lock]

# DIV and BYPASS are launched by ref_clk registers and checked at REF by
# the PLL's own setup and hold arcs, so they need no exception here.

# ======================================================================
# Clock crossings
# ======================================================================

# Core, fabric and reference clocks are mutually asynchronous. Each
# crossing passes a two-flop synchronizer (Gray pointers, levels and
# handshakes) or is data held stable by a synchronized handshake. Bound
# it to one core period without latency, and drop its hold check.

# Core to fabric: egress write pointers, shadow loaded, reset requests
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Fabric to core: ingress write pointer, egress read pointers, reset requests
set_max_delay 709 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Core to reference: shadow acknowledge and loaded flag, core reset status
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]

# Reference to core: shadow request and mask pair, core reset hold
set_max_delay 709 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# Fabric to reference: drop and abort counts in Gray code
set_max_delay 709 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ref_clk]

# Reference to fabric: core reset hold into the fabric path reset synchronizer
set_max_delay 709 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks fab_clk]
