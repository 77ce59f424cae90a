# ============================================================================
# floorplan_bad_lane.tcl : lane edits that check_floorplan must reject
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# rx_clk moved to the core-side edge
place_pin -pin_name rx_clk -layer M4 -pin_size {0.24 0.024} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / 2.0 / $dbu}]]

# One scan flop loses its scan enable
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}
