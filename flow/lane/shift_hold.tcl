# ============================================================================
# shift_hold.tcl : lane shift hold repair on routed estimates
# ============================================================================

source flow/lane/setup.tcl
source flow/lane/adopt.tcl

# A session of its own, since constraints read after func's would add to
# them rather than replace them
load_stage $build/13_global_route.odb {SS FF}
read_guides $build/13_global_route.guide
set ::clock_tree_built 1
read_sdc constraints/lane_shift.sdc

# Functional budgets in the shift session (func_budgets.tcl gives the
# reason), so that the repair's setup margin keeps each func budget
source flow/lane/func_budgets.tcl
restate_func_budgets $sdc_func shift_hold
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set block [ord::get_db_block]

proc shift_slack {label} {
  global build
  set report [open $build/reports/shift_hold.txt a]
  foreach delay {max min} {
    puts $report [format "%-6s shift %s wns %8.1f ps tns %10.1f ps" $label $delay \
      [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
  }
  close $report
}

file delete $build/reports/shift_hold.txt
estimate_parasitics -global_routing
shift_slack before

# Repair
# The hold margin covers the step from routed estimate to extraction.
set before [free_cells]
# Plain buffers only. With the HB delay cells free, the repair took
# HB4xp67 (about 35 ps at FF, 105 to 125 ps at SS) where a few ps were
# missing: the receive buffer's entry-to-read paths, 14 ps short of the
# margin at FF, got three each, which cost their func setup at SS (run
# L14, record S6). With buffers only, the trial of record S7 met shift hold
# better (-0.4 ps against -2.6 ps at global routing) and left those paths
# +20 ps of func setup. The same restriction in the scan_clock stage's
# repair took more cells and left this stage's global routing congested
# (record S7), so it stands here only.
set_dont_use [get_lib_cells {HB*xp67_ASAP7*}]
# The setup margin covers the step from routed estimate to extraction,
# which took 13 to 37 ps on run L14.
repair_timing -hold -hold_margin 15 -setup_margin $::env(LANE_SHIFT_SETUP_MARGIN) -max_buffer_percent 5
set added [adopt_new_cells $before]
puts "shift_hold: $added hold buffers joined a region"
if {$added} {
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/shift_hold_congestion.rpt
  estimate_parasitics -global_routing
}
shift_slack after

write_db $build/13_shift_hold.odb
write_guides $build/13_shift_hold.guide
report_checks -path_delay min -group_path_count 3 > $build/reports/shift_hold_paths.txt
stage_done shift_hold
