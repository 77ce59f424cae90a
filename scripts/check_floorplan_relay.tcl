# ============================================================================
# check_floorplan_relay.tcl : placed top against its floorplan rules
# ============================================================================

# openroad -exit scripts/check_floorplan_relay.tcl, with RELAY_CHECK_ODB and
# the flow's settings in the environment (make relay-check-floorplan).
# RELAY_CHECK_CASE names a script that alters the database before the
# checks, to show that they fail.

read_db $::env(RELAY_CHECK_ODB)
if {[info exists ::env(RELAY_CHECK_CASE)] && $::env(RELAY_CHECK_CASE) ne ""} {
  puts "case: $::env(RELAY_CHECK_CASE)"
  source $::env(RELAY_CHECK_CASE)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc centre_x {box} {
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc centre_y {box} {
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Side of the die that a pin touches
proc pin_edge {bterm} {
  global die
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    return none
  }
  set box [[lindex $bpins 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return W }
  if {[$box xMax] == [$die xMax]} { return E }
  if {[$box yMin] == [$die yMin]} { return S }
  if {[$box yMax] == [$die yMax]} { return N }
  return inside
}

set max_channel 12.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
check outline [expr {$aspect <= 1.25}] [format "%.1f x %.1f um, aspect %.3f (at most 1.25)" \
  $die_width $die_height $aspect]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    set lane([$inst getName]) $inst
  }
}
check lane_count [expr {[array size lane] == 8}] "[array size lane] copies of lane"

set lanes_found 1
for {set index 0} {$index < 8} {incr index} {
  if {![info exists lane(u_lane$index)]} {
    check lane_name 0 "u_lane$index is missing"
    set lanes_found 0
  }
}

if {$lanes_found} {
  for {set index 0} {$index < 8} {incr index} {
    set inst $lane(u_lane$index)
    set box  [$inst getBBox]
    set host [expr {$index < 4}]

    set status [$inst getPlacementStatus]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    check lane_placed [expr {$status in {FIRM LOCKED COVER} && $inside}] "u_lane$index $status, inside core $inside"

    set wanted [expr {$host ? "R0" : "MY"}]
    set orientation [$inst getOrient]
    check lane_orientation [expr {$orientation eq $wanted}] "u_lane$index $orientation (wanted $wanted)"

    # The PHY edge is where the lane's phy_ pins are, whatever the LEF says.
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![string match phy_* [[$iterm getMTerm] getName]]} continue
      set sum [expr {$sum + [centre_x [$iterm getBBox]]}]
      incr count
    }
    set outer [um [expr {$host ? [$box xMin] : [$box xMax]}]]
    set phy_x [expr {$count ? $sum / $count : -1}]
    check lane_phy_edge [expr {$count > 0 && abs($phy_x - $outer) < 1.0}] \
      [format "u_lane%d PHY pins at x %.2f, outer edge %.2f" $index $phy_x $outer]

    # The port strip lies between the lane and its core edge.
    set edge_gap [um [expr {$host ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]]
    set strip $::env(RELAY_PORT_STRIP)
    check lane_column [expr {$edge_gap >= $strip - 0.06 && $edge_gap < $strip + 1.0}] \
      [format "u_lane%d %.3f um from the %s core edge (port strip %.2f)" $index $edge_gap \
        [expr {$host ? "west" : "east"}] $strip]
  }

  # Lane 0 at the north, partners side by side, channels
  for {set index 0} {$index < 4} {incr index} {
    set west [$lane(u_lane$index) getBBox]
    set east [$lane(u_lane[expr {$index + 4}]) getBBox]
    check lane_rows [expr {[$west yMin] == [$east yMin]}] \
      [format "u_lane%d and u_lane%d at y %.3f and %.3f" $index [expr {$index + 4}] \
        [um [$west yMin]] [um [$east yMin]]]
    if {$index == 3} continue
    foreach offset {0 4} {
      set upper [$lane(u_lane[expr {$index + $offset}]) getBBox]
      set lower [$lane(u_lane[expr {$index + $offset + 1}]) getBBox]
      set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
      check channel [expr {$channel > 0 && $channel <= $max_channel}] \
        [format "u_lane%d to u_lane%d: %.3f um (at most %.1f)" [expr {$index + $offset}] \
          [expr {$index + $offset + 1}] $channel $max_channel]
    }
  }
}
check channel_setting [expr {$::env(RELAY_CHANNEL) <= $max_channel}] "RELAY_CHANNEL $::env(RELAY_CHANNEL)"

# ----------------------------------------------------------------------------
# Log SRAMs
# ----------------------------------------------------------------------------
set die_centre [centre_x $die]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
check sram_count [expr {[llength $srams] == 8}] "[llength $srams] fakeram_256x64"

set west_edges {}
set east_edges {}
foreach inst $srams {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![regexp {log[^0-9/]*([0-7])} $name -> index] && ![regexp {([0-7])} $name -> index]} {
    check sram_log 0 "no log number in $name"
    continue
  }
  set host [expr {$index < 4}]
  set wanted [expr {$host ? "R0" : "MY"}]
  check sram_orientation [expr {[$inst getOrient] eq $wanted}] "$name [$inst getOrient] (wanted $wanted)"

  # Back to back: the host column's east edges and the cable column's west
  # edges meet on the centre line.
  if {$host} {
    lappend west_edges [um [$box xMax]]
  } else {
    lappend east_edges [um [$box xMin]]
  }

  # The pin edge faces the lanes of its own group.
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set sum [expr {$sum + [centre_x [$iterm getBBox]]}]
    incr count
  }
  set pins_x [expr {$count ? $sum / $count : 0}]
  set facing [expr {$host ? $pins_x < [centre_x $box] : $pins_x > [centre_x $box]}]
  check sram_facing $facing [format "%s pins at x %.2f, %s" $name $pins_x [expr {$host ? "west" : "east"}]]

  if {$lanes_found} {
    set lane_box [$lane(u_lane$index) getBBox]
    set beside [expr {[centre_y $box] > [um [$lane_box yMin]] && [centre_y $box] < [um [$lane_box yMax]]}]
    check sram_row $beside [format "%s centre y %.2f beside u_lane%d" $name [centre_y $box] $index]
  }
}
if {[llength $west_edges] == 4 && [llength $east_edges] == 4} {
  set spread [expr {max([tcl::mathfunc::max {*}$west_edges], [tcl::mathfunc::max {*}$east_edges])
                    - min([tcl::mathfunc::min {*}$west_edges], [tcl::mathfunc::min {*}$east_edges])}]
  set offset [expr {abs([lindex $west_edges 0] - $die_centre)}]
  check sram_back_to_back [expr {$spread < 0.1 && $offset < 3.0}] \
    [format "columns meet within %.3f um, %.3f um from the die centre line" $spread $offset]
} else {
  check sram_back_to_back 0 "[llength $west_edges] host and [llength $east_edges] cable SRAMs"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  incr counted
  if {$edge in {none inside}} {
    lappend wrong "$name $edge"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]

  if {[regexp {^(phy_rx_data|phy_tx_data|rx_clk|tx_clk|rx_rst_n|tx_rst_n)([0-7])} $name -> kind index]} {
    set wanted [expr {$index < 4 ? "W" : "E"}]
    if {$edge ne $wanted} {
      lappend wrong "$name on $edge, wanted $wanted"
    } elseif {$lanes_found} {
      set lane_box [$lane(u_lane$index) getBBox]
      set y [centre_y $box]
      if {$y < [um [$lane_box yMin]] - $max_channel / 2 || $y > [um [$lane_box yMax]] + $max_channel / 2} {
        lappend wrong [format "%s at y %.2f, away from u_lane%d" $name $y $index]
      }
    }
  } elseif {[string match fec_h2c_* $name] && $edge ne "N"} {
    lappend wrong "$name on $edge, wanted N"
  } elseif {[string match fec_c2h_* $name] && $edge ne "S"} {
    lappend wrong "$name on $edge, wanted S"
  } elseif {$name eq "core_clk" && ($edge ne "N" || abs([centre_x $box] - $die_centre) > 5.0)} {
    lappend wrong [format "core_clk on %s at x %.2f, wanted N within 5 um of %.2f" $edge [centre_x $box] $die_centre]
  }
}
check pin_sides [expr {[llength $wrong] == 0}] \
  "$counted pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

# The clock root, every cell that core_clk drives in the top, sits at the
# pin, the head of the trunk.
set clock_bterm [$block findBTerm core_clk]
set clock_pin [[lindex [$clock_bterm getBPins] 0] getBBox]
set farthest -1
foreach iterm [[$clock_bterm getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock]} continue
  set box [$inst getBBox]
  set distance [expr {abs([centre_x $box] - [centre_x $clock_pin]) + abs([centre_y $box] - [centre_y $clock_pin])}]
  set farthest [expr {max($farthest, $distance)}]
}
check clock_root [expr {$farthest >= 0 && $farthest <= 10.0}] \
  [format "cells on core_clk at most %.1f um from its pin (at most 10)" $farthest]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check signal_layers [expr {$min_layer in {M1 M2} && $max_layer eq "M7"}] \
  "database $min_layer to $max_layer (wanted M1 or M2 to M7)"
check signal_layer_setting [regexp {^M[12]-M7$} $::env(RELAY_SIGNAL_LAYERS)] \
  "RELAY_SIGNAL_LAYERS $::env(RELAY_SIGNAL_LAYERS)"
set clock_top [$block getMaxLayerForClock]
check clock_layers [expr {$clock_top > 0 && $clock_top <= [[$tech findLayer M7] getRoutingLevel]}] \
  "top clock layer level $clock_top"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check signal_pins_below_m8 [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M7"

# Power mesh on M8 and M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  check power_mesh [expr {"M8" in $layers && "M9" in $layers}] "$net_name straps on [lsort $layers]"
}

# Keep-outs over the lanes: M1 to M5 closed to the top, M6 and M7 open
if {$lanes_found} {
  for {set index 0} {$index < 8} {incr index} {
    set lane_box [$lane(u_lane$index) getBBox]
    set lane_area [expr {double([$lane_box getDX]) * [$lane_box getDY]}]
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
      set covered 0.0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        set dx [expr {min([$box xMax], [$lane_box xMax]) - max([$box xMin], [$lane_box xMin])}]
        set dy [expr {min([$box yMax], [$lane_box yMax]) - max([$box yMin], [$lane_box yMin])}]
        if {$dx > 0 && $dy > 0} {
          set covered [expr {$covered + double($dx) * $dy}]
        }
      }
      set share($layer_name) [expr {$covered / $lane_area}]
    }
    set closed [expr {min($share(M1), $share(M2), $share(M3), $share(M4), $share(M5))}]
    set open   [expr {max($share(M6), $share(M7))}]
    check lane_keepout [expr {$closed >= 0.95 && $open == 0}] \
      [format "u_lane%d M1-M5 %.1f%% closed, M6-M7 %.1f%% closed" $index [expr {100 * $closed}] [expr {100 * $open}]]
  }
}

# ----------------------------------------------------------------------------
# Codec port bands
# ----------------------------------------------------------------------------
if {$lanes_found} {
  set lanes_top    [$core yMin]
  set lanes_bottom [$core yMax]
  foreach name [array names lane] {
    set lanes_top    [expr {max($lanes_top, [[$lane($name) getBBox] yMax])}]
    set lanes_bottom [expr {min($lanes_bottom, [[$lane($name) getBBox] yMin])}]
  }
  foreach {band pattern} [list north $::env(RELAY_NORTH_UNITS) south $::env(RELAY_SOUTH_UNITS)] {
    set total 0
    set inside 0
    foreach inst [$block getInsts] {
      if {[$inst isBlock] || ![regexp $pattern [$inst getName]]} continue
      incr total
      set y [[$inst getBBox] yMin]
      if {($band eq "north" && $y >= $lanes_top) || ($band eq "south" && $y < $lanes_bottom)} {
        incr inside
      }
    }
    check band_$band [expr {$total > 0 && $inside >= 0.9 * $total}] \
      "$inside of $total cells matching $pattern in the $band band"
  }
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
