# ============================================================================
# check_regions.tcl : cell area over area of each lane region
# ============================================================================

# The lane settings give the regions and their fill limit. They are read
# with the lane build folder pointed at this check's own.
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/regions"}]
set ::env(LANE_BUILD) $out/lane_settings
set ::env(NUM_CORES) 1
source flow/lane/setup.tcl
file mkdir $out

set findings {}
set errors   {}
set lines    {}
set summary  {}

set odb_file [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : ""}]
if {$odb_file eq "" || ![file isfile $odb_file]} {
  lappend errors "LANE_ODB '$odb_file' does not exist"
} else {
  read_db $odb_file
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
  }
}

# ----------------------------------------------------------------------------
# Fill of each region
# ----------------------------------------------------------------------------
# A region's fill is the larger of two figures: the area of the logic cells
# that overlap its boxes, member or not, and the area of its members, which
# must fit whether or not they are placed inside. Taps, fillers, end caps
# and antenna diodes are left out, as in the floorplan check's utilization.
if {![llength $errors]} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set limit $utilization_limits(region)

  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set cell_area [dict create]
  foreach box $boxes {
    dict set cell_area [lindex $box 0] 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {![$inst isPlaced]} {
      lappend errors "[$inst getName] is not placed"
      break
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box name x0 y0 x1 y1
      set width  [expr {min($x1, [$bbox xMax]) - max($x0, [$bbox xMin])}]
      set height [expr {min($y1, [$bbox yMax]) - max($y0, [$bbox yMin])}]
      if {$width > 0 && $height > 0} {
        dict set cell_area $name [expr {[dict get $cell_area $name] + $width * double($height)}]
      }
    }
  }

  lappend lines [format "%-12s %10s %10s %10s %7s %7s" region area_um2 placed_um2 members_um2 fill limit]
  foreach {name spec} $regions {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      lappend errors "region $name of the settings is not in the database"
      continue
    }
    set area 0.0
    foreach box [$region getBoundaries] {
      set area [expr {$area + [$box getDX] * double([$box getDY])}]
    }
    if {$area <= 0} {
      lappend errors "region $name has no area"
      continue
    }
    set members 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
          set members [expr {$members + [$master getWidth] * double([$master getHeight])}]
        }
      }
    }
    set placed [dict get $cell_area $name]
    set fill [expr {max($placed, $members) / $area}]
    lappend lines [format "%-12s %10.1f %10.1f %10.1f %6.1f%% %6.1f%%" $name [expr {$area / $dbu / $dbu}] \
      [expr {$placed / $dbu / $dbu}] [expr {$members / $dbu / $dbu}] [expr {100 * $fill}] [expr {100 * $limit}]]
    lappend summary [format "%s=%.1f%%" $name [expr {100 * $fill}]]
    if {$fill > $limit} {
      lappend findings [format "region %s is %.1f%% full, above %.0f%%" $name [expr {100 * $fill}] \
        [expr {100 * $limit}]]
    }
  }
  if {![llength $summary]} {
    lappend errors "no regions found"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set verdict [expr {[llength $findings] || [llength $errors] ? "FAIL" : "PASS"}]
set head [join [list "check_regions: $verdict" {*}$summary \
  [format "limit=%.0f%%" [expr {100 * $utilization_limits(region)}]]]]
set report [open $out/report.txt w]
puts $report "$head\n"
foreach line $lines {
  puts $report $line
}
puts $report ""
foreach finding $findings {
  puts $report "finding: $finding"
}
foreach error $errors {
  puts $report "error: $error"
  puts stderr "error: $error"
}
close $report
puts $head
if {$verdict ne "PASS"} {
  exit 1
}
