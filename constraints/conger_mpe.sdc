# ----------------------------------------------------------------------------
# conger_mpe.sdc : timing constraints of Conger-MPE in every mode
# ----------------------------------------------------------------------------

# Sign-off names the mode in SIGNOFF_MODE. Without it the layout flow gets the
# func clocks with scan_en and test_mode left free, so that shift paths are
# timed and repaired for hold together with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}

switch -- $sdc_mode {
    func    -
    flow    { set clk_period 7.692 ; set hclk_period 10.0 }
    shift   -
    capture { set clk_period 40.0  ; set hclk_period 40.0 }
    default { error "conger_mpe.sdc: unknown mode $sdc_mode" }
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

switch -- $sdc_mode {
    func {
        set_case_analysis 0 [get_ports scan_en]    ;# functional mode, no shift
        set_case_analysis 0 [get_ports test_mode]  ;# functional mode, reset synchronizers in use
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]    ;# shift mode, chains connected
        set_case_analysis 1 [get_ports test_mode]  ;# test mode, reset synchronizers bypassed
    }
    capture {
        set_case_analysis 0 [get_ports scan_en]    ;# capture mode, functional data paths
        set_case_analysis 1 [get_ports test_mode]  ;# test mode, reset synchronizers bypassed
    }
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.030 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers once the tree
# is built. Functional ports keep their budgets in the test modes.
source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# Samples in and residual out, west edge
set west_inputs  [get_ports {smp_tvalid smp_tdata* smp_tlast res_tready}]
set west_outputs [get_ports {smp_tready res_tvalid res_tdata* res_tlast}]
set_input_delay  {*}$clk_reference -max 3.1 $west_inputs
set_input_delay  {*}$clk_reference -min 0.0 $west_inputs
set_output_delay {*}$clk_reference -max 3.1 $west_outputs
set_output_delay {*}$clk_reference -min 0.0 $west_outputs

# Soft symbols out, east edge
set east_inputs  [get_ports sym_tready]
set east_outputs [get_ports {sym_tvalid sym_tdata* sym_tuser* sym_tlast}]
set_input_delay  {*}$clk_reference -max 3.5 $east_inputs
set_input_delay  {*}$clk_reference -min 0.0 $east_inputs
set_output_delay {*}$clk_reference -max 3.5 $east_outputs
set_output_delay {*}$clk_reference -min 0.0 $east_outputs

# AHB-Lite slave and interrupt, north edge
set ahb_inputs  [get_ports {
    ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_input_delay  {*}$hclk_reference -max 5.0 $ahb_inputs
set_input_delay  {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 5.0 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# Scan data, north edge. Chains 0 to 14 shift on clk and chain 15 on hclk.
# The tester is given a quarter of the period on each side, 10 ns at 25 MHz.
set clk_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set hclk_scan_inputs  [get_ports {scan_in[15]}]
set hclk_scan_outputs [get_ports {scan_out[15]}]
set clk_scan_budget   [expr {0.25 * $clk_period}]
set hclk_scan_budget  [expr {0.25 * $hclk_period}]
set_input_delay  {*}$clk_reference  -max $clk_scan_budget  $clk_scan_inputs
set_input_delay  {*}$clk_reference  -min 0.0               $clk_scan_inputs
set_output_delay {*}$clk_reference  -max $clk_scan_budget  $clk_scan_outputs
set_output_delay {*}$clk_reference  -min 0.0               $clk_scan_outputs
set_input_delay  {*}$hclk_reference -max $hclk_scan_budget $hclk_scan_inputs
set_input_delay  {*}$hclk_reference -min 0.0               $hclk_scan_inputs
set_output_delay {*}$hclk_reference -max $hclk_scan_budget $hclk_scan_outputs
set_output_delay {*}$hclk_reference -min 0.0               $hclk_scan_outputs

# Test controls, free in the flow only. scan_en reaches registers of both
# clocks and gets the same quarter period as the scan data.
if {$sdc_mode eq "flow"} {
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$clk_reference  -max $clk_scan_budget  $test_controls
    set_input_delay {*}$clk_reference  -min 0.0               $test_controls
    set_input_delay {*}$hclk_reference -max $hclk_scan_budget [get_ports scan_en] -add_delay
    set_input_delay {*}$hclk_reference -min 0.0               [get_ports scan_en] -add_delay
}

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# rst_n is asserted asynchronously and released through the reset
# synchronizer, or directly in test mode. Its paths keep a bound of one clk
# period and have no hold check. The input delay only anchors the port to
# clk, the bound governs.
set_input_delay {*}$clk_reference 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]  ;# asynchronous reset, no hold relation to a clock

# clk and hclk are asynchronous. The register bridge holds address, data and
# read data stable across a four-phase handshake through two-flop
# synchronizers, so each crossing is bounded by the faster period and has no
# hold check.
set crossing_bound [expr {min($clk_period, $hclk_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]  ;# asynchronous crossing, no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]   ;# asynchronous crossing, no hold relation
