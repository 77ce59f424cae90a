# ============================================================================
# floorplan.tcl : lane outline, rows, tracks and routing layers
# ============================================================================

source flow/lane/setup.tcl

# Netlist
read_libraries {SS}
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $build/synth/lane.v
link_design lane

# Outline
# The die keeps the 1.7 aspect and the core inside its margin holds the
# cells at the starting utilization, with every flop but the synchronizer
# stages counted at the size of the scan flop that replaces it, since that
# is the netlist that placement starts from. Sides are rounded to a step
# of whole sites, rows and M4 and M5 tracks.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set cell_area 0.0
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && [module_base $inst] ni $scan_exempt_modules} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_target [expr {$cell_area / $utilization}]

# Die height h from (1.7 h - 2 margin) (h - 2 margin) = core area
set linear   [expr {2.0 * $core_margin * (1.0 + $aspect_ratio)}]
set constant [expr {4.0 * $core_margin * $core_margin - $core_target}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * $constant)) / (2.0 * $aspect_ratio)}]
set die_width  [expr {$aspect_ratio * $die_height}]
set die_width  [expr {round($die_width / $die_x_step) * $die_x_step}]
set die_height [expr {round($die_height / $die_y_step) * $die_y_step}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: cells %.1f um2 (%.1f um2 as synthesized), die %.3f x %.3f um, core %.1f um2, utilization %.1f%% (%.1f%% as synthesized)" \
  $cell_area $synth_area $die_width $die_height $core_area [expr {100.0 * $cell_area / $core_area}] \
  [expr {100.0 * $synth_area / $core_area}]]

write_db $build/1_floorplan.odb
stage_done floorplan
