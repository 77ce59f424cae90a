# ============================================================================
# views.tcl : lane Liberty timing view at one corner
# ============================================================================

source flow/lane/setup.tcl

# One corner a session: with several loaded, every view would carry the
# slow corner's clock-to-output.
set corner $::env(LANE_CORNER)
load_stage $build/9_detail_place.odb [list $corner]

# The clock ports get no driver, which the view would count into every arc
set ::lane_views 1
read_sdc $sdc_func

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement

file mkdir $build/views
set name lane_[string tolower $corner]
write_timing_model -library_name $name -cell_name lane $build/views/$name.lib

stage_done views_[string tolower $corner]
