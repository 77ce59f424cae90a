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

# Functional budgets in the shift session
# Here every functional path is timed on scan_clk with its 10 ns period,
# so the repair's setup margin does not see the func budgets. On run L14
# (record S6) it put HB4xp67 delay cells on the receive buffer's
# entry-to-read paths and on tx_word_valid, which cost func setup 21.9 ps
# at SS. The func constraints' crossing bounds, which do not depend on a
# clock, are taken from that file as they stand (set_max_delay only: the
# hold checks of these paths are real in shift mode), and its core-side
# port budget is restated against scan_clk: an input that arrives 544.4
# ps after the mean arrival in an 888.8 ps period arrives 10000 - 888.8 +
# 544.4 ps after it here. The repair's setup margin is then meant to keep
# each func budget. With these lines alone it still put three HB4xp67 on
# a read path, which kept +1.9 ps at global routing (record S7); the
# buffers-only rule below settled that. scan_clk's setup uncertainty is
# 35 ps against core_clk's 25, so the restated budgets are 10 ps tighter
# than func mode's. Only this stage's session reads these lines; sign-off
# reads each mode's constraints as they are.
set channel [open $sdc_func]
set func_lines [split [read $channel] "\n"]
close $channel
set func_period ""
set func_port_budget ""
set crossing_lines 0
foreach line $func_lines {
  regexp {^create_clock -name core_clk -period ([0-9.]+)} $line -> func_period
  regexp {^set_input_delay +\{\*\}\$core_side -max ([0-9.]+) \[get_ports \{tx_word_\* ctl_\*\}\]} $line -> func_port_budget
  if {[regexp {^set (rx|tx)_(synchronizers|entries|read_register) } $line]
      || [regexp {^set_max_delay .*-ignore_clock_latency .*\$(rx|tx)_} $line]} {
    eval $line
    incr crossing_lines
  }
}
if {$func_period eq "" || $func_port_budget eq "" || $crossing_lines != 10} {
  error "shift_hold: $sdc_func gave period '$func_period', port budget '$func_port_budget' and $crossing_lines of the 10 crossing lines"
}
set shift_period [sta::time_sta_ui [[sta::find_clock scan_clk] period]]
set port_budget [expr {$shift_period - $func_period + $func_port_budget}]
puts [format "shift_hold: func bounds restated, port budget %.1f ps of %.1f, %d crossing lines" \
  $port_budget $shift_period $crossing_lines]
set shift_reference [at_mean_arrival scan_clk]
set_input_delay  {*}$shift_reference -max $port_budget [get_ports {tx_word_* ctl_*}]
set_output_delay {*}$shift_reference -max $port_budget [get_ports {rx_word_* sts_* log_*}]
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
  global_route -end_incremental -congestion_report_file $build/reports/shift_hold_congestion.rpt
  estimate_parasitics -global_routing
}
shift_slack after

write_db $build/13_shift_hold.odb
write_guides $build/13_shift_hold.guide
report_checks -path_delay min -group_path_count 3 > $build/reports/shift_hold_paths.txt
stage_done shift_hold
