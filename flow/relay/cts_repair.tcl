# ============================================================================
# cts_repair.tcl : setup and hold repair at SS and FF after the tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage cts_repair 10_cts

read_timing_views
set ::clock_tree_built 1
read_constraints -placement
set_repair_dont_use

report_clock_slack ss $build_dir/reports/11_before_repair_ss.txt
report_clock_slack ff $build_dir/reports/11_before_repair_ff.txt

# Electrical repair, then setup and hold against both corners at once. The
# hold margin covers the log SRAMs' 50 ps hold, timed at the typical view
# with its derate, and the gap between this estimate and extraction.
repair_design_with_constants
repair_timing -setup -setup_margin $::env(RELAY_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(RELAY_HOLD_MARGIN) \
  -max_buffer_percent $::env(RELAY_HOLD_BUFFER_PERCENT)

global_connect
# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_clock_slack ss $build_dir/reports/11_cts_repair_ss.txt
report_clock_slack ff $build_dir/reports/11_cts_repair_ff.txt
report_clock_table $build_dir/reports/11_clocks.txt
report_utilization $build_dir/reports/11_utilization.txt
report_design_area
end_stage 11_cts_repair
