# ============================================================================
# detail_place.tcl : legal placement and placement reports of relay
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage detail_place 7_repair

read_timing_views
read_constraints

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing and area
estimate_parasitics -placement
report_clock_slack ss $build_dir/reports/8_detail_place_ss.txt
report_clock_slack ff $build_dir/reports/8_detail_place_ff.txt
report_utilization $build_dir/reports/8_utilization.txt
report_design_area

# Supply of every cell
foreach net {VDD VSS} {
  check_power_grid -net $net
}
end_stage 8_detail_place
