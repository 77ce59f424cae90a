# ============================================================================
# abstract.tcl : lane abstract LEF for the top
# ============================================================================

source flow/lane/setup.tcl

read_db [expr {[info exists ::env(LANE_VIEW_DB)] ? $::env(LANE_VIEW_DB) : "$build/final/lane.odb"}]
file mkdir $build/views

# Every routing layer that the lane uses is blocked over its whole area
set output [expr {[info exists ::env(LANE_ABSTRACT)] ? $::env(LANE_ABSTRACT) : "$build/views/lane.lef"}]
write_abstract_lef -bloat_occupied_layers $output

stage_done abstract
