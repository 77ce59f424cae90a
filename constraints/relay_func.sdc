# ============================================================================
# relay_func.sdc : top level functional mode constraints
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 888.8 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk$lane -period 1204.7 [get_ports rx_clk$lane]
  create_clock -name tx_clk$lane -period 1204.7 [get_ports tx_clk$lane]
}

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks {rx_clk* tx_clk*}]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: every clock mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops and clock gates take functional data
set_case_analysis 0 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Timing views are written with ideal clock ports, because a driver on them
# is counted into every arc of the view.
if {![info exists ::relay_views] || !$::relay_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk* tx_clk*}]
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# rx_clkN and tx_clkN: PHY, against the lane clock at the port
# ----------------------------------------------------------------------------
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay  -clock rx_clk$lane -max 783 [get_ports "phy_rx_data$lane\[*\]"]
  set_input_delay  -clock rx_clk$lane -min 60  [get_ports "phy_rx_data$lane\[*\]"]
  set_output_delay -clock tx_clk$lane -max 783 [get_ports "phy_tx_data$lane\[*\]"]
  set_output_delay -clock tx_clk$lane -min -40 [get_ports "phy_tx_data$lane\[*\]"]
}

# ----------------------------------------------------------------------------
# core_clk: FEC codec
# ----------------------------------------------------------------------------
set codec         [at_mean_arrival core_clk]
set codec_inputs  [get_ports {fec_*_in_data* fec_*_in_valid fec_*_out_ready}]
set codec_outputs [get_ports {fec_*_out_data* fec_*_out_valid fec_*_in_ready}]
set_input_delay  {*}$codec -max 400 $codec_inputs
set_input_delay  {*}$codec -min 0   $codec_inputs
set_output_delay {*}$codec -max 400 $codec_outputs
set_output_delay {*}$codec -min 0   $codec_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set resets [get_ports {core_rst_n rx_rst_n* tx_rst_n*}]
# Asynchronous assertion at each reset synchronizer, bounded like a crossing
set_max_delay 500 -ignore_clock_latency -from $resets
# Asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_en is 0 in this mode, so the chain inputs reach no flop's data and
# the chain outputs carry no functional value. Shift mode times them, and
# here they are bounded as asynchronous ports.
set_max_delay 500 -ignore_clock_latency -from [get_ports scan_in*]
# Asynchronous here, so no hold relation
set_false_path -hold -from [get_ports scan_in*]
# Chain outputs, bounded like the inputs. test_mode, 0 here, holds the
# lanes' chain outputs (scan_out[127:0]) at 0, so the bound times the top's
# own chains; the lanes' views fold their clock insertion into the
# clock-to-scan_out arcs, which a latency-free bound cannot take (record S9).
set_max_delay 500 -ignore_clock_latency -to [get_ports scan_out*]
# Asynchronous here, so no hold relation
set_false_path -hold -to [get_ports scan_out*]
