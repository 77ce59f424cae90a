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
# The adjustments are the setting's (run L7). The clock nets' non-default
# rules go: with overflow left, the router drops them one net at a time and
# restarts its iterations each time, which ran for over half an hour on
# the deskew storage's gated clocks, and run L7 measured without them.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "global_route: non-default rule removed from $ruled nets"
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow left after the iterations is reported, not fatal, here and in
# the incremental routes of the later stages, so that the router's own
# count can be read against it (run L8). Where both straps of an M5 pair
# fall in one gcell column, their via stacks leave that column short of
# horizontal tracks, and a placement with more wires across it keeps a
# track of overflow in some of its gcells (run L20).
global_route -congestion_iterations 30 -verbose -allow_congestion \
  -congestion_report_file $build/reports/global_route_congestion.rpt

# The kit's LEF carries no antenna rules, so there is nothing to repair
# here, and check_antennas after detailed routing can only report none.
# Timing on the routed estimate
estimate_parasitics -global_routing
set before [free_cells]
repair_design_with_constants
repair_timing -setup -setup_margin 0 -max_passes 50 -skip_last_gasp
# The extracted layout read hold 10 ps worse than this estimate at FF, on
# the tx_word inputs into tx_fifo (-2.4 ps against a margin of 8, runs L8
# and S4), so the margin here covers that gap.
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
set added [adopt_new_cells $before]
if {$added} {
  puts "global_route: $added repair cells joined a region"
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/global_route_congestion_eco.rpt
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
