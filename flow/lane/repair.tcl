# ============================================================================
# repair.tcl : lane port buffers, design and setup repair
# ============================================================================

source flow/lane/setup.tcl

load_stage $build/7_global_place.odb {SS FF}
read_sdc $sdc_func
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement

# Cells outside the regions before repair
set free_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL"} {
    dict set free_cells $inst 1
  }
}

# Port buffers
# buffer_ports skips inputs under case analysis, so the test controls,
# which switch in shift mode, get theirs by hand.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port \
    -load_pins [get_pins -of_objects [get_nets $port] -filter "direction == input"] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Scan enable tree
# Case analysis holds scan_en in the functional constraints, and repair
# leaves a constant net alone, so its 8,500 loads get their buffer tree
# with the case lifted. The fanout bound holds in this session only.
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair
repair_design
repair_timing -setup -setup_margin 0 -max_passes 200 -skip_last_gasp

# Cells outside the regions
# Port and repair buffers belong to no region, and the channels between
# regions are too narrow to legalize them. Every free cell that lies in a
# region joins it, and every new one elsewhere joins the nearest region.
set boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set nearest {}
  foreach entry $boxes {
    lassign $entry group bx0 by0 bx1 by1
    set distance [expr {max(0, $bx0 - $x, $x - $bx1) + max(0, $by0 - $y, $y - $by1)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $group]
    }
  }
  if {[lindex $nearest 0] == 0 || ![dict exists $free_cells $inst]} {
    [lindex $nearest 1] addInst $inst
    incr adopted
  }
}
puts "repair: $adopted free cells joined a region"

# Threshold voltage mix
# SLVT must stay within a quarter of the cells. Where synthesis gave more,
# the SLVT cells with the most setup slack go back to LVT, and a second
# setup repair mends what that costs.
proc vt_counts {} {
  global block
  set counts {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "repair: LVT %d, RVT %d, SLVT %d (%.1f%% of %d cells)" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $total}] $total]
  return [list [dict get $counts SL] $total]
}

set slvt_limit 0.24
lassign [vt_counts] slvt total
set excess [expr {$slvt - int($slvt_limit * $total)}]
if {$excess > 0} {
  set candidates {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend candidates [list $slack $cell [regsub {_SL$} [get_property $cell ref_name] _L]]
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack cell master
    if {$swapped >= $excess || $slack < 50} break
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    incr swapped
  }
  puts "repair: $swapped SLVT cells with slack to spare moved to LVT"
  repair_timing -setup -setup_margin 0 -max_passes 50 -skip_last_gasp
  vt_counts
}

write_db $build/8_repair.odb
stage_done repair
