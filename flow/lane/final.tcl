# ============================================================================
# final.tcl : lane fill, extraction and hand-off files
# ============================================================================

source flow/lane/setup.tcl
source flow/common/router.tcl

load_stage $build/15_eco.odb {SS FF}
set block [ord::get_db_block]

# Fill
# Each threshold voltage has its own implant, so every flavour gets fillers
# of its own
filler_placement [concat {*}[lmap vt $vt_flavors {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
check_placement
global_connect

# Checks on the final layout
set drc_count [router_violations $build/reports/eco_route_drc.rpt]
puts "final: $drc_count routing violations"
check_antennas -report_file $build/reports/final_antenna.rpt

# Hand-off files
file mkdir $build/final
write_db $build/final/lane.odb
write_def $build/final/lane.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final/lane.v

# Parasitics and timing at both corners
set ::clock_tree_built 1
read_sdc $sdc_func
write_sdc -no_timestamp $build/final/lane.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final/lane.spef
read_spef $build/final/lane.spef

set report [open $build/reports/final_timing.txt w]
foreach delay {max min} {
  puts $report [format "%s over SS and FF: wns %8.1f ps tns %10.1f ps" $delay \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
close $report
report_design_area
stage_done final
