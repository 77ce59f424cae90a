# ============================================================================
# macros.tcl : lanes, log SRAMs and keep-outs of relay
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage macros 1_floorplan

source $flow_dir/plan.tcl
set block [ord::get_db_block]

# place_macro moves a macro onto the routing tracks. Where that pushes it
# past the core edge, it is placed again a little further in, in steps of
# a quarter track, until it fits.
proc place_inside_core {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  set core [[ord::get_db_block] getCoreArea]
  for {set step 0} {$step <= 16} {incr step} {
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set shift_x [expr {min(0, [$core xMax] - [$box xMax]) + max(0, [$core xMin] - [$box xMin])}]
    set shift_y [expr {min(0, [$core yMax] - [$box yMax]) + max(0, [$core yMin] - [$box yMin])}]
    if {$shift_x == 0 && $shift_y == 0} {
      return
    }
    set x [expr {$x + [ord::dbu_to_microns $shift_x] + (($shift_x > 0) - ($shift_x < 0)) * 0.012}]
    set y [expr {$y + [ord::dbu_to_microns $shift_y] + (($shift_y > 0) - ($shift_y < 0)) * 0.012}]
  }
  error "$name does not fit inside the core on the track grid"
}

# Lanes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane"} continue
  set name [$inst getName]
  if {![regexp {^u_lane([0-7])$} $name -> index]} {
    error "lane instance $name is not u_lane0 to u_lane7"
  }
  place_inside_core $name {*}$lane_site($index)
  set lane_inst($index) $inst
}
if {[array size lane_inst] != 8} {
  error "found [array size lane_inst] lanes, expected 8"
}

# Log SRAMs
# Each SRAM belongs to the exchange log whose number follows "log" in its
# path (g_log[3].u_exch_log/...), else the first number in the path, and
# is placed beside that lane.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {log[^0-9/]*([0-7])} $name -> index]
      && ![regexp {([0-7])} $name -> index]} {
    error "no log number in SRAM path $name"
  }
  if {[info exists sram_inst($index)]} {
    error "two SRAMs for log $index: [$sram_inst($index) getName] and $name"
  }
  place_inside_core $name {*}$sram_site($index)
  set sram_inst($index) $inst
}
if {[array size sram_inst] != 8} {
  error "found [array size sram_inst] log SRAMs, expected 8"
}

# Rows under the macros
# A 2 um halo keeps the SRAM pins and the lane edges clear of cells and taps.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2

# Routing keep-outs over the lanes
# The top crosses a lane on M6 and M7 only. The keep-out stops short of the
# lane edge by the depth of its deepest pin plus one track, so every lane pin
# stays reachable from outside.
set tech [ord::get_db_tech]
set lane_master [[ord::get_db] findMaster lane]
set pin_depth 0
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set width  [$lane_master getWidth]
      set height [$lane_master getHeight]
      set depth [expr {min([$box xMax], [$box yMax], $width - [$box xMin], $height - [$box yMin])}]
      if {$depth < $width / 4 && $depth < $height / 4} {
        set pin_depth [expr {max($pin_depth, $depth)}]
      }
    }
  }
}
set inset [expr {$pin_depth + [ord::microns_to_dbu 0.1]}]
foreach index [lsort [array names lane_inst]] {
  set box [$lane_inst($index) getBBox]
  foreach layer_name $::env(RELAY_LANE_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}
puts [format "lane keep-outs on %s, %.3f um inside each lane edge" \
  $::env(RELAY_LANE_LAYERS) [ord::dbu_to_microns $inset]]

end_stage 2_macros
