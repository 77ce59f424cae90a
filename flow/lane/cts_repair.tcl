# ============================================================================
# cts_repair.tcl : lane setup and hold repair on the built trees
# ============================================================================

source flow/lane/setup.tcl
source flow/lane/adopt.tcl

load_stage $build/11_scan_clock.odb {SS FF}
set block  [ord::get_db_block]
set before [free_cells]

# Port budgets count from the mean clock arrival once the trees exist
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

# Repair
# Flat timing across both levels reads hold inside the lane a few ps worse
# than the lane alone, so hold is repaired with 10 ps to spare.
repair_design_with_constants
repair_timing -setup -setup_margin 0 -max_passes 100 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

puts "cts_repair: [adopt_new_cells $before] new cells joined a region"
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build/12_cts_repair.odb

# Timing at both corners
set report [open $build/reports/cts_repair_timing.txt w]
foreach corner {ss ff} {
  foreach delay {max min} {
    set wns [sta::worst_slack_cmd $delay]
    set tns [sta::total_negative_slack_cmd $delay]
    puts $report [format "%s %s wns %8.1f ps tns %10.1f ps" $corner $delay [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
  }
}
close $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 > $build/reports/cts_repair_paths.txt
report_checks -path_delay min -group_path_count 3 >> $build/reports/cts_repair_paths.txt
report_design_area
stage_done cts_repair
