# ============================================================================
# bumps.tcl : the chip's supply bump sites over the top's grid
# ============================================================================
# The chip feeds each rail at bumps on the top's M9 straps. Sign-off loads
# each lane along its centre row, where the lane's current leaves its M5
# straps for the M8 pair of that row, so a bump far along M9 from that pair
# adds the strap's drop between them: with bumps 43.2 um apart along every
# second strap, the lanes whose centre row fell between bumps dropped 13.4
# mV on VDD against about 9 mV for the others (record S10).
#
# Bump rows therefore stand on the M8 straps: on the pair of each lane's
# centre row and on the pair midway between two lane rows, and on the
# pairs at that step beyond them while the pad stays on the die, which
# puts a row over each codec band as well. A VDD bump is centred on the
# pair's VDD strap and a VSS bump on its VSS strap.
# Along a row the two rails take alternate M9 straps, VSS the first, so
# that each lane column has three straps of each rail with a bump (with
# VDD on the first, the east lanes had two VSS columns and dropped 1.52%
# on VSS, record S10). Each pad feeds its strap at three points.

# Centre lines (um) of a net's straps on a layer, from the grid's wires:
# x for vertical straps, y for horizontal ones
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      set width  [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$width > $height} {
        lappend centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

proc nearest_index {values target} {
  set best 0
  for {set i 1} {$i < [llength $values]} {incr i} {
    if {abs([lindex $values $i] - $target) < abs([lindex $values $best] - $target)} {
      set best $i
    }
  }
  return $best
}

# Writes the [power] table of feed points; returns the count of each rail
proc write_bump_sources {file_name pad} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set die_low  [ord::dbu_to_microns [$die yMin]]
  set die_high [ord::dbu_to_microns [$die yMax]]
  set half_pad [expr {$pad / 2.0}]

  set lane_rows [lane_centre_rows]
  if {[llength $lane_rows] < 2} {
    error "bumps: [llength $lane_rows] lane rows, at least two needed"
  }

  set out [open $file_name w]
  puts $out "\[power\]"
  set counts {}
  foreach net_name {VDD VSS} first_column {1 0} {
    set rows [strap_centres $net_name M8]
    set columns [strap_centres $net_name M9]
    if {[llength $rows] == 0 || [llength $columns] == 0} {
      error "bumps: $net_name has no M8 or M9 straps"
    }

    # The step between bump rows, in straps: half the straps from one lane
    # row to the next
    set lane_index {}
    foreach y $lane_rows {
      set index [nearest_index $rows $y]
      if {abs([lindex $rows $index] - $y) > 2.0} {
        error "bumps: no $net_name M8 strap within 2 um of the lane row at $y um"
      }
      lappend lane_index $index
    }
    set span [expr {[lindex $lane_index 1] - [lindex $lane_index 0]}]
    if {$span <= 0 || $span % 2} {
      error "bumps: $span $net_name straps between lane rows, an even count needed"
    }
    set step [expr {$span / 2}]

    set fits {}
    for {set i 0} {$i < [llength $rows]} {incr i} {
      set y [lindex $rows $i]
      if {$y - $half_pad >= $die_low && $y + $half_pad <= $die_high} {
        lappend fits $i
      }
    }
    set start [lindex $lane_index 0]
    set chosen {}
    foreach i $fits {
      if {($i - $start) % $step == 0} {
        lappend chosen $i
      }
    }

    set points {}
    for {set c $first_column} {$c < [llength $columns]} {incr c 2} {
      set x [lindex $columns $c]
      foreach i [lsort -integer $chosen] {
        set y [lindex $rows $i]
        foreach offset {-1 0 1} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset * $half_pad * 0.75}]]
        }
      }
    }
    puts $out "sources.$net_name = \[[join $points {, }]\]"
    lappend counts $net_name [llength $points]
    puts "bumps: $net_name fed at [llength $points] points, [llength $chosen] rows on its\
      [llength $rows] M8 straps, every $step, on [expr {([llength $columns] - $first_column + 1) / 2}]\
      of its [llength $columns] M9 straps"
  }
  close $out
  return $counts
}
