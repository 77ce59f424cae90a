# ============================================================================
# regions.tcl : lane fences sized from their units' cell area
# ============================================================================

source flow/lane/setup.tcl

load_stage $build/2_pins.odb {SS}
read_sdc $sdc_func
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells of each unit
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set unit [unit_of $inst]
  if {$unit ne ""} {
    dict lappend unit_cells $unit $inst
  }
}

# Elastic buffer sides
# A register belongs to the side of its clock. A gate joins the read side
# when it feeds read-side registers and is not fed by the storage, which
# keeps the read multiplexer beside the storage that it selects from.
set fifo_clocks {rx_fifo {rx_clk core_clk}}

proc fifo_side_cells {unit write_clock read_clock} {
  global unit_cells
  set members [dict create]
  foreach inst [dict get $unit_cells $unit] {
    dict set members $inst 1
  }
  set write_regs [dict create]
  set write_outputs {}
  foreach cell [all_registers -clock [get_clocks $write_clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $members $inst]} {
      dict set write_regs $inst 1
      lappend write_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  set write_fed [dict create]
  foreach cell [get_fanout -from $write_outputs -flat -only_cells] {
    dict set write_fed [sta::sta_to_db_inst $cell] 1
  }
  set read_pins {}
  foreach pin [all_registers -clock [get_clocks $read_clock] -data_pins] {
    if {[dict exists $members [sta::sta_to_db_inst [$pin instance]]]} {
      lappend read_pins $pin
    }
  }
  set read [dict create]
  foreach cell [get_fanin -to $read_pins -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $members $inst] || [dict exists $write_regs $inst]} continue
    if {[[$inst getMaster] isSequential] || ![dict exists $write_fed $inst]} {
      dict set read $inst 1
    }
  }
  set write {}
  foreach inst [dict keys $members] {
    if {![dict exists $read $inst]} {
      lappend write $inst
    }
  }
  return [list write $write read [dict keys $read]]
}

dict for {unit clocks} $fifo_clocks {
  lassign $clocks write_clock read_clock
  dict for {side cells} [fifo_side_cells $unit $write_clock $read_clock] {
    dict set unit_cells $unit:$side $cells
  }
}

# Region areas
# Flops are counted at the size of the scan flop that replaces them, and
# every region is sized to the fill that the whole core will then have.
set db [ord::get_db]
proc placed_area {inst} {
  global db dbu scan_exempt_modules
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && [module_base $inst] ni $scan_exempt_modules} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [placed_area $inst]}]
  }
  return $area
}

set core [$block getCoreArea]
set scan_fill [expr {[cell_area [$block getInsts]] * $dbu * $dbu / ([$core dx] * [$core dy])}]
set fill [expr {max($region_fill, $scan_fill)}]
puts [format "regions: %.1f%% of the core once scan flops are in, regions sized at %.1f%%" \
  [expr {100 * $scan_fill}] [expr {100 * $fill}]]

set region_cells [dict create]
set region_area  [dict create]
foreach {name spec} $regions {
  lassign $spec band side units
  set cells {}
  foreach unit $units {
    if {![dict exists $unit_cells $unit]} {
      error "regions: no cells of $unit"
    }
    lappend cells {*}[dict get $unit_cells $unit]
  }
  dict set region_cells $name $cells
  dict set region_area  $name [expr {[cell_area $cells] / $fill}]
}

# Region boxes
# The line between the north and south bands follows their areas, with
# the north band between 30% and 60% of the core's height, so that the
# receive regions stay beside the receive pins. In each band the west region starts at the PHY edge, the
# east region ends at the core-side edge, and the band's width is shared
# in proportion to their areas. The channels between regions hold the
# lane's own cells.
set row     [expr {round($row_height * $dbu)}]
set site    [expr {round($site_width * $dbu)}]
set channel [expr {round($region_channel * $dbu)}]
set x0 [$core xMin]
set x1 [$core xMax]
set y0 [$core yMin]
set y1 [$core yMax]

set band_area {north 0.0 south 0.0}
foreach {name spec} $regions {
  set band [lindex $spec 0]
  dict set band_area $band [expr {[dict get $band_area $band] + [dict get $region_area $name]}]
  set name_of([join [lrange $spec 0 1] ,]) $name
}
set north_share [expr {[dict get $band_area north] / ([dict get $band_area north] + [dict get $band_area south])}]
set north_share [expr {min(0.6, max(0.3, $north_share))}]
set split [expr {$y1 - int(round($north_share * ($y1 - $y0) / $row)) * $row}]

set span(north) [list [expr {$split + $channel / 2}] $y1]
set span(south) [list $y0 [expr {$split - $channel / 2}]]
set boxes [dict create]
foreach band {north south} {
  lassign $span($band) bottom top
  set west  $name_of($band,west)
  set east  $name_of($band,east)
  set share [expr {[dict get $region_area $west] / ([dict get $region_area $west] + [dict get $region_area $east])}]
  set edge  [expr {$x0 + int(round($share * ($x1 - $x0 - $channel) / $site)) * $site}]
  dict set boxes $west [list $x0 $bottom $edge $top]
  dict set boxes $east [list [expr {$edge + $channel}] $bottom $x1 $top]
}

# Fences
foreach {name spec} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dict get $boxes $name]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $region_cells $name] {
    $group addInst $inst
  }
  lassign [dict get $boxes $name] x0 y0 x1 y1
  set box_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  set box_fill [expr {[cell_area [dict get $region_cells $name]] / $box_area}]
  puts [format "region %-12s %6d cells %8.1f um2 of cells  box %7.2f %7.2f %7.2f %7.2f  fill %.1f%%" \
    $name [llength [dict get $region_cells $name]] [cell_area [dict get $region_cells $name]] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {100.0 * $box_fill}]]
  if {$box_fill > $utilization_limits(region)} {
    error "regions: $name would be [format %.0f [expr {100 * $box_fill}]]% full"
  }
}

write_db $build/3_regions.odb
stage_done regions
