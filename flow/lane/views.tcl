# ============================================================================
# views.tcl : lane Liberty timing view at one corner
# ============================================================================

source flow/lane/setup.tcl

# One corner a session: with several loaded, every view would carry the
# slow corner's clock-to-output.
# The routed lane with its extracted parasitics, or for an early run of
# the top an earlier database with estimated ones
set corner $::env(LANE_CORNER)
set source [expr {[info exists ::env(LANE_VIEW_DB)] ? $::env(LANE_VIEW_DB) : "$build/final/lane.odb"}]
load_stage $source [list $corner]

# The clock ports get no driver, which the view would count into every arc
set ::lane_views 1
set ::clock_tree_built 1
read_sdc $sdc_func
if {$source eq "$build/final/lane.odb"} {
  read_spef $build/final/lane.spef
} else {
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
  puts "views: $corner view from $source with estimated parasitics, for early runs only"
}

file mkdir $build/views
set name lane_[string tolower $corner]
write_timing_model -library_name $name -cell_name lane $build/views/$name.lib

stage_done views_[string tolower $corner]
