# ============================================================================
# global_route.tcl : global routing and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage global_route 11_shift_hold

read_timing_views
set_repair_dont_use

# Layer adjustments
# M2 and M3 carry the pin access of the dense codec bands and port strips,
# so they keep more room in reserve than the open layers above.
foreach {layer adjustment} $::env(RELAY_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

file delete {*}[glob -nocomplain $build_dir/reports/12_congestion*.rpt]
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/12_congestion.rpt -verbose

set ::clock_tree_built 1
read_constraints -global_routing
report_clock_slack ss $build_dir/reports/12_before_repair_ss.txt
report_clock_slack ff $build_dir/reports/12_before_repair_ff.txt

# Repair on the routed estimate
# Each repair moves cells, so the router takes up the nets that changed.
# Electrical repair keeps a margin off the limits: on R12 the top's own
# pins reached sign-off at up to 0.407 ns against 0.32 ns after a repair
# without one (record S8).
repair_design_with_constants $::env(RELAY_GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/12_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(RELAY_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(RELAY_HOLD_MARGIN) \
  -max_buffer_percent $::env(RELAY_HOLD_BUFFER_PERCENT)
# Hold buffers load the nets that they split, so electrical repair runs
# once more
repair_design_with_constants $::env(RELAY_GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/12_congestion_timing.rpt

global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_clock_slack ss $build_dir/reports/12_global_route_ss.txt
report_clock_slack ff $build_dir/reports/12_global_route_ff.txt
report_clock_table $build_dir/reports/12_clocks.txt

# Overflow
# The router writes a report only where congestion is left, with one
# marker for each congested edge that it could not clear. No report, or
# an empty one, is the goal.
set overflow 0
foreach report [glob -nocomplain $build_dir/reports/12_congestion*.rpt] {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "*violation type*" $line] || [string match "*<category*" $line]} {
      incr overflow
    }
  }
  close $file
}
set out [open $build_dir/reports/12_overflow.txt w]
puts $out "congestion markers after the last route: $overflow"
close $out
puts "global route: $overflow congestion markers"

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
# the check is a record rather than a repair.
check_antennas -report_file $build_dir/reports/12_antennas.txt
report_design_area
end_stage 12_global_route
