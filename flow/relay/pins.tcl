# ============================================================================
# pins.tcl : top-level pins placed against the lanes and bands
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage pins 2_macros

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# West and east pins sit on M4 like the lanes' PHY pins, north and south
# pins on M5.
set edge_layer(W) M4
set edge_layer(E) M4
set edge_layer(N) M5
set edge_layer(S) M5
set pin_length 0.24
set corner_keepout 2.0

foreach edge {W E N S} {
  set layer [$tech findLayer $edge_layer($edge)]
  set grid  [$block findTrackGrid $layer]
  set tracks [expr {$edge in {W E} ? [$grid getGridY] : [$grid getGridX]}]
  set track_offset($edge) [ord::dbu_to_microns [lindex $tracks 0]]
  set track_pitch($edge)  [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set track_width($edge)  [ord::dbu_to_microns [$layer getWidth]]
  set edge_length($edge)  [ord::dbu_to_microns [expr {$edge in {W E} ? [$die yMax] : [$die xMax]}]]
  set taken($edge) {}
}

# Slots
# A pin takes the free track nearest its target and keeps one empty track
# on either side.
proc claim_slot {edge target} {
  global track_offset track_pitch edge_length corner_keepout taken
  set first [expr {int(ceil(($corner_keepout - $track_offset($edge)) / $track_pitch($edge)))}]
  set last  [expr {int(floor(($edge_length($edge) - $corner_keepout - $track_offset($edge)) / $track_pitch($edge)))}]
  set home  [expr {round(($target - $track_offset($edge)) / $track_pitch($edge))}]
  for {set distance 0} {$distance <= $last - $first} {incr distance} {
    foreach track [list [expr {$home - $distance}] [expr {$home + $distance}]] {
      if {$track < $first || $track > $last} continue
      if {[dict exists $taken($edge) $track] || [dict exists $taken($edge) [expr {$track - 1}]]
          || [dict exists $taken($edge) [expr {$track + 1}]]} continue
      dict set taken($edge) $track 1
      return [expr {$track_offset($edge) + $track * $track_pitch($edge)}]
    }
  }
  error "no free slot on edge $edge near $target"
}

proc place_on_edge {name edge target} {
  global edge_layer edge_length pin_length track_width
  set position [claim_slot $edge $target]
  set inner [expr {$pin_length / 2}]
  switch $edge {
    W {set location [list $inner $position]}
    E {set location [list [expr {$edge_length(S) - $inner}] $position]}
    S {set location [list $position $inner]}
    N {set location [list $position [expr {$edge_length(W) - $inner}]]}
  }
  set size [expr {$edge in {W E} ? [list $pin_length $track_width($edge)] : [list $track_width($edge) $pin_length]}]
  place_pin -pin_name $name -layer $edge_layer($edge) -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
}

# Lanes that each top pin reaches, with the lane pin's centre
proc lane_pins {bterm} {
  set found {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "lane"} continue
    regexp {([0-7])$} [$inst getName] -> index
    set box [$iterm getBBox]
    lappend found [list $index \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $found
}

# Bus bits in ascending order, single pins after them
proc bit_order {a b} {
  set bit_a [expr {[regexp {\[(\d+)\]$} $a -> value] ? $value : 1e9}]
  set bit_b [expr {[regexp {\[(\d+)\]$} $b -> value] ? $value : 1e9}]
  return [expr {$bit_a < $bit_b ? -1 : ($bit_a > $bit_b ? 1 : [string compare $a $b])}]
}

# ----------------------------------------------------------------------------
# Sort the pins
# ----------------------------------------------------------------------------
set phy_pins  {}
set lane_side {}
set controls  {}
set leftover  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set lanes [lane_pins $bterm]

  if {[regexp {^(phy_rx_data|phy_tx_data|rx_clk|tx_clk|rx_rst_n|tx_rst_n)([0-7])} $name -> kind index]} {
    set target [lsearch -inline -index 0 $lanes $index]
    if {$target eq ""} {
      error "$name does not reach u_lane$index"
    }
    lappend phy_pins [list $name $index {*}[lrange $target 1 2]]
  } elseif {[regexp {^(fec_(h2c|c2h)_(in|out))_} $name -> port]} {
    lappend fec_pins($port) $name
  } elseif {$name eq "core_clk"} {
    continue
  } elseif {[llength $lanes] == 1} {
    lappend lane_side [list $name {*}[lindex $lanes 0]]
  } elseif {[llength $lanes] > 1} {
    lappend controls $name
  } else {
    lappend leftover $name
  }
}

# ----------------------------------------------------------------------------
# PHY pins
# ----------------------------------------------------------------------------
# Each faces its lane pin on the same track, so the route is one straight
# M4 wire. Pins whose lane pin is not on the PHY edge take the nearest free
# track, after the PHY edge pins.
set on_edge  {}
set off_edge {}
foreach pin $phy_pins {
  lassign $pin name index x y
  set lane_box [[$block findInst u_lane$index] getBBox]
  set outer_x [ord::dbu_to_microns [expr {$index < 4 ? [$lane_box xMin] : [$lane_box xMax]}]]
  if {abs($x - $outer_x) < 1.0} {
    lappend on_edge $pin
  } else {
    lappend off_edge $pin
  }
}
foreach pin [concat $on_edge [lsort -real -index 3 $off_edge]] {
  lassign $pin name index x y
  place_on_edge $name [expr {$index < 4 ? "W" : "E"}] $y
}

# Lane scan pins
# A chain pin of one lane goes to that lane's outer edge, on the free track
# nearest its lane pin.
foreach pin [lsort -real -index 3 $lane_side] {
  lassign $pin name index x y
  place_on_edge $name [expr {$index < 4 ? "W" : "E"}] $y
}

# ----------------------------------------------------------------------------
# North and south edges
# ----------------------------------------------------------------------------
# The codec buses fill each half of their edge in bit order, from the
# corner towards the centre, with valid and ready at the inner end. The
# host group's buses are on the west half, the cable group's on the east.
set centre [expr {$edge_length(N) / 2.0}]
set centre_gap 6.0
set half_start(west) $corner_keepout
set half_end(west)   [expr {$centre - $centre_gap}]
set half_start(east) [expr {$edge_length(N) - $corner_keepout}]
set half_end(east)   [expr {$centre + $centre_gap}]

foreach {port edge half} {
  fec_h2c_out N west
  fec_h2c_in  N east
  fec_c2h_out S east
  fec_c2h_in  S west
} {
  set pins [lsort -command bit_order $fec_pins($port)]
  set count [llength $pins]
  set step [expr {($half_end($half) - $half_start($half)) / max(1, $count - 1)}]
  set position $half_start($half)
  foreach name $pins {
    place_on_edge $name $edge $position
    set position [expr {$position + $step}]
  }
}

# core_clk enters at the centre of the north edge, with the resets and test
# controls that every lane shares beside it.
place_on_edge core_clk N $centre
foreach name [lsort $controls] {
  place_on_edge $name N $centre
}

# The top's own scan chains are stitched later, at the centre of the south
# edge.
foreach name [lsort -command bit_order $leftover] {
  place_on_edge $name S $centre
}

# Every pin must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] is not placed"
  }
}
puts "pins: [llength $phy_pins] PHY, [llength $lane_side] lane scan, [llength $controls] shared controls,\
  [llength $leftover] at the south centre"
end_stage 3_pins
