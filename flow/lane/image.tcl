# ============================================================================
# image.tcl : picture of the placed lane, one colour a region
# ============================================================================

# Run with openroad -gui on an offscreen display: save_image needs the GUI.
source flow/lane/setup.tcl

# The placed lane by default, or the database and picture named
set stage_db [expr {[info exists ::env(LANE_IMAGE_DB)] ? $::env(LANE_IMAGE_DB) : "$build/9_detail_place.odb"}]
set picture  [expr {[info exists ::env(LANE_IMAGE)] ? $::env(LANE_IMAGE) : "$build/reports/lane_placed.png"}]
read_db $stage_db
set block [ord::get_db_block]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
if {![info exists ::env(LANE_IMAGE_ROUTING)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# Region members, one highlight group each
set colour 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      gui::highlight_inst [$inst getName] $colour
    }
  }
  incr colour
}

# LANE_IMAGE_RESOLUTION, in um a pixel, makes a smaller picture for runs/
set resolution [expr {[info exists ::env(LANE_IMAGE_RESOLUTION)] ? $::env(LANE_IMAGE_RESOLUTION) : 0.05}]
set die [$block getDieArea]
file mkdir $build/reports
save_image -resolution $resolution \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $picture
exit
