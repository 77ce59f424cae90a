# ============================================================================
# image.tcl : picture of the placed or routed top without the power mesh
# ============================================================================

# Run with openroad -gui on an offscreen display; save_image needs the GUI
# to hide the mesh and show the cells. RELAY_IMAGE is placed or routed.
set image $::env(RELAY_IMAGE)
if {$image eq "routed"} {
  read_db $::env(RELAY_BUILD)/final/relay.odb
} else {
  read_db $::env(RELAY_BUILD)/8_detail_place.odb
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Routed: signal and clock wires on, supply nets and fill off
if {$image eq "routed"} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
gui::fit

set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.3 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $::env(RELAY_BUILD)/reports/relay_$image.png
exit
