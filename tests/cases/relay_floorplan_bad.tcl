# ============================================================================
# relay_floorplan_bad.tcl : floorplan faults the top check must catch
# ============================================================================

# Sourced by scripts/check_floorplan_relay.tcl after it reads a placed
# database. Each change breaks one rule, and the check must report:
#   lane_orientation, lane_phy_edge   u_lane5 turned back to R0
#   channel                           u_lane2 moved 3 um south (15 um channel)
#   pin_sides                         fec_h2c_out_valid moved to the east edge
#   signal_layers                     signals allowed up to M8

set block [ord::get_db_block]

set lane5 [$block findInst u_lane5]
lassign [$lane5 getLocation] x y
$lane5 setPlacementStatus PLACED
$lane5 setOrient R0
$lane5 setOrigin $x $y
$lane5 setPlacementStatus LOCKED

set lane2 [$block findInst u_lane2]
lassign [$lane2 getLocation] x y
$lane2 setPlacementStatus PLACED
$lane2 setLocation $x [expr {$y - [ord::microns_to_dbu 3.0]}]
$lane2 setPlacementStatus LOCKED

set die [$block getDieArea]
place_pin -pin_name fec_h2c_out_valid -layer M4 -pin_size {0.24 0.024} -force_to_die_boundary \
  -location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.12}] 150.012]

$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M8] getRoutingLevel]
