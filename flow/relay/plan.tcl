# ============================================================================
# plan.tcl : outline and macro sites derived from the lane
# ============================================================================

# Sourced by the floorplan and macro stages once the masters are loaded. All
# figures are in um. Lanes 0 to 3 stand in the west column with lane 0 at
# the north, lanes 4 to 7 in the east column mirrored about the vertical
# axis, so every PHY edge faces out.
#
# A strip of rows runs between each lane column and its core edge. It holds
# the buffers of the PHY and lane scan ports, so that no port meets a lane
# pin directly. Its width includes the 2 um row cut beside the lanes.

set site_width 0.054
set row_height 0.270

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

lassign [master_size lane] lane_width lane_height
lassign [master_size $sram_master] sram_width sram_height

# Bands and channels
set channel     $::env(RELAY_CHANNEL)
set middle_band $::env(RELAY_MIDDLE_BAND)
set north_band  $::env(RELAY_NORTH_BAND)
set south_band  $::env(RELAY_SOUTH_BAND)
set margin      $::env(RELAY_MARGIN)
set port_strip  [snap_up $::env(RELAY_PORT_STRIP) $site_width]

# The lane pitch is rounded down to whole rows, so a channel never exceeds
# the setting.
set lane_pitch [snap_down [expr {$lane_height + $channel}] $row_height]

# Outline
set core_width  [snap_up [expr {2 * ($lane_width + $port_strip) + $middle_band}] $site_width]
set core_height [snap_up [expr {4 * $lane_pitch - ($lane_pitch - $lane_height) + $north_band + $south_band}] $row_height]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width  [expr {$core_urx + $margin}]
set die_height [expr {$core_ury + $margin}]

# Lane sites, {x y orientation} of the lower left corner
set lane_top [snap_down [expr {$core_ury - $north_band - $lane_height}] $row_height]
for {set index 0} {$index < 8} {incr index} {
  set row_index [expr {$index % 4}]
  set y [expr {$lane_top - $row_index * $lane_pitch}]
  if {$index < 4} {
    set lane_site($index) [list [expr {$core_llx + $port_strip}] $y R0]
  } else {
    set lane_site($index) [list [expr {$core_urx - $port_strip - $lane_width}] $y MY]
  }
}

# SRAM sites
# The two columns stand back to back on the vertical centre line, each SRAM
# beside the middle of its lane. Host SRAMs keep their pin edge west (R0)
# and cable SRAMs are mirrored to face east.
set centre_x [snap_down [expr {($core_llx + $core_urx) / 2.0}] $site_width]
for {set index 0} {$index < 8} {incr index} {
  lassign $lane_site($index) lane_x lane_y
  set y [snap_down [expr {$lane_y + ($lane_height - $sram_height) / 2.0}] $row_height]
  if {$index < 4} {
    set sram_site($index) [list [expr {$centre_x - $sram_width}] $y R0]
  } else {
    set sram_site($index) [list $centre_x $y MY]
  }
}

puts [format "plan: lane %.3f x %.3f, pitch %.3f, channel %.3f" \
  $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_height}]]
puts [format "plan: die %.3f x %.3f, core %.3f x %.3f, port strip %.3f" \
  $die_width $die_height $core_width $core_height $port_strip]
