# ============================================================================
# relay_shift.sdc : top level scan shift mode constraints
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every clock mux passes scan_clk and every synchronized reset
# is held inactive
set_case_analysis 1 [get_ports test_mode]
# The tester holds the functional clocks low while it shifts. The lanes'
# views are of functional mode and would otherwise see them as clocks.
set_case_analysis 0 [get_ports {core_clk rx_clk* tx_clk*}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk: scan ports, 40% of the period
# ----------------------------------------------------------------------------
set shift [at_mean_arrival scan_clk]
set_input_delay  {*}$shift -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$shift -min 0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$shift -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# scan_clk: functional ports under the tester
# ----------------------------------------------------------------------------
set tester_inputs  [get_ports {phy_rx_data* fec_*_in_data* fec_*_in_valid fec_*_out_ready}]
set tester_outputs [get_ports {phy_tx_data* fec_*_out_data* fec_*_out_valid fec_*_in_ready}]
set_input_delay  {*}$shift -max 4000 $tester_inputs
set_input_delay  {*}$shift -min 0    $tester_inputs
set_output_delay {*}$shift -max 4000 $tester_outputs
set_output_delay {*}$shift -min 0    $tester_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set resets [get_ports {core_rst_n rx_rst_n* tx_rst_n*}]
# Asynchronous assertion at each reset synchronizer, bounded like a crossing
set_max_delay 500 -ignore_clock_latency -from $resets
# Asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $resets
