# ============================================================================
# shift_hold.tcl : hold repair in shift mode after the tree
# ============================================================================
# The stages before time func mode only, where scan_en is 0 and the chain
# inputs carry no hold relation. In shift mode scan_in reached the south
# codec port's first chain flops 68 ps too early at SS (runs R6 and S4), so
# hold is repaired here with the shift constraints loaded, at SS and FF,
# before global routing. The top's registers share one tree in both modes,
# so the func repair of the stage before stands.

source [file join [file dirname [info script]] setup.tcl]
begin_stage shift_hold 11_cts_repair

read_timing_views
set ::clock_tree_built 1
read_constraints -placement $::env(RELAY_SHIFT_SDC)
set_repair_dont_use

report_clock_slack ss $build_dir/reports/11_shift_before_ss.txt
report_clock_slack ff $build_dir/reports/11_shift_before_ff.txt

repair_timing -hold -hold_margin $::env(RELAY_HOLD_MARGIN) \
  -max_buffer_percent $::env(RELAY_HOLD_BUFFER_PERCENT)

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_clock_slack ss $build_dir/reports/11_shift_hold_ss.txt
report_clock_slack ff $build_dir/reports/11_shift_hold_ff.txt
report_design_area
end_stage 11_shift_hold
