# ============================================================================
# floorplan.tcl : outline, rows, tracks and routing layers of relay
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage floorplan

read_physical_views
read_timing_views
read_verilog $::env(RELAY_NETLIST)
link_design relay
read_constraints

source $flow_dir/plan.tcl

# Outline and rows
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Routing layers
# Signals are routed on M2 to M7 and reach M1 only for pin access. M8 and M9
# carry the power mesh alone.
set_routing_layers -signal $::env(RELAY_SIGNAL_LAYERS) -clock $::env(RELAY_CLOCK_LAYERS)

# Tie cells
# Synthesis shares one tie cell among many loads; each load gets its own.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] && $master ni $tie_masters} {
    lappend tie_masters $master
  }
}
foreach master $tie_masters {
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 5 [get_name [get_property $lib_cell library]]/$master/$port
}

report_design_area
end_stage 1_floorplan
