# ============================================================================
# detail_route.tcl : lane detailed routing
# ============================================================================

source flow/lane/setup.tcl

load_stage $build/13_shift_hold.odb {SS}
read_guides $build/13_shift_hold.guide
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# The router's own limit of 64 passes unless a shorter run is asked for
set passes [expr {[info exists ::env(LANE_ROUTE_PASSES)] ? $::env(LANE_ROUTE_PASSES) : 64}]
detailed_route \
  -droute_end_iter $passes \
  -output_drc $build/reports/detail_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

check_antennas -report_file $build/reports/detail_route_antenna.rpt

write_db $build/14_detail_route.odb
stage_done detail_route
