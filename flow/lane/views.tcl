# ============================================================================
# views.tcl : lane Liberty timing view of one mode at one corner
# ============================================================================
# The func view is the lane's view for the top's stages and its sign-off.
# flow/lane/merge_views.py adds the shift view's arcs to it for the top's
# ECO stage, which repairs shift hold at the lanes' pins.

source flow/lane/setup.tcl

# One corner a session: with several loaded, every view would carry the
# slow corner's clock-to-output. One mode a session too, since the port
# budgets count from the mean clock arrival as the constraints are read.
# The routed lane with its extracted parasitics, or for an early run of
# the top an earlier database with estimated ones
set corner $::env(LANE_CORNER)
set mode   $::env(LANE_VIEW_MODE)
if {$mode ni {func shift}} {
  error "views: LANE_VIEW_MODE is $mode, not func or shift"
}
set source [expr {[info exists ::env(LANE_VIEW_DB)] ? $::env(LANE_VIEW_DB) : "$build/final/lane.odb"}]
load_stage $source [list $corner]

# The clock ports get no driver, which the view would count into every arc
set ::lane_views 1
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_func : "constraints/lane_shift.sdc"}]
if {$source eq "$build/final/lane.odb"} {
  read_spef $build/final/lane.spef
} else {
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
  puts "views: $corner $mode view from $source with estimated parasitics, for early runs only"
}

set name lane_[string tolower $corner]
set output [expr {$mode eq "func" ? "$build/views/$name.lib" : "$build/views/modes/${name}_$mode.lib"}]
file mkdir [file dirname $output]
write_timing_model -library_name $name -cell_name lane $output

# Input transition limit
# The view's input checks are single values, taken at the transition of the
# BUFx2 that the lane's constraints put beside each input, so the top must
# drive every data input near that. The limit makes the top's electrical
# repair do so (trial R8s); without it, slow top nets left the view up to
# 273 ps optimistic against flat timing (record S5).
set input_slew_limit 60
set channel [open $output]
set lines [split [read $channel] "\n"]
close $channel
set limited 0
set pin ""
set channel [open $output w]
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  puts $channel $line
  if {[regexp {^(\s*)direction : (\w+);} $line -> indent direction]} {
    if {$direction eq "input" && $pin ne "" && $pin ni {core_clk rx_clk tx_clk scan_clk}} {
      puts $channel "${indent}max_transition : $input_slew_limit;"
      incr limited
    }
    set pin ""
  }
}
close $channel
puts "views: max_transition $input_slew_limit ps on $limited input pins"

stage_done views_[string tolower $corner][expr {$mode eq "func" ? "" : "_$mode"}]
