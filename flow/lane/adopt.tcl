# ============================================================================
# adopt.tcl : new cells join the nearest lane region
# ============================================================================

# Buffers made by scan, the clock tree and repair belong to no region, and
# the channels between regions are too narrow to legalize them there.
proc join_nearest_region {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set nearest {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $group]
      }
    }
  }
  [lindex $nearest 1] addInst $inst
}

# Cells outside every region, by name, to tell new cells from old
proc free_cells {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] eq "NULL"} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

proc adopt_new_cells {before} {
  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE"
        && ![dict exists $before [$inst getName]]} {
      join_nearest_region $inst
      incr adopted
    }
  }
  return $adopted
}
