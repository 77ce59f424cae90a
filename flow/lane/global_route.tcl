# ============================================================================
# global_route.tcl : lane global routing and timing repair
# ============================================================================

source flow/lane/setup.tcl
source flow/lane/adopt.tcl

load_stage $build/12_cts_repair.odb {SS FF}
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]

# Routing resources
# M2 carries the cell pins' escapes, so it keeps the largest reserve. With
# 0.5, 0.3 and 0.2 the deskew storage overflowed by one to three tracks in
# 238 cells of the grid on M2 and M4.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-$max_route_layer 0.10

global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/global_route_congestion.rpt

# The kit's LEF carries no antenna rules, so there is nothing to repair
# here, and check_antennas after detailed routing can only report none.
# Timing on the routed estimate
estimate_parasitics -global_routing
set before [free_cells]
repair_timing -setup -setup_margin 0 -max_passes 50 -skip_last_gasp
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set added [adopt_new_cells $before]
if {$added} {
  puts "global_route: $added repair cells joined a region"
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion_eco.rpt
  estimate_parasitics -global_routing
}

write_db $build/13_global_route.odb
write_guides $build/13_global_route.guide

set report [open $build/reports/global_route_timing.txt w]
foreach delay {max min} {
  puts $report [format "%s wns %8.1f ps tns %10.1f ps" $delay \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
close $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 > $build/reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 3 >> $build/reports/global_route_paths.txt
stage_done global_route
