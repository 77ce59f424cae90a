# ============================================================================
# global_place.tcl : lane constraint and supply checks, global placement
# ============================================================================

source flow/lane/setup.tcl

load_stage $build/6_taps.odb {SS}
set block [ord::get_db_block]
set failures {}

# Constraints
utl::teeStringBegin
read_sdc $sdc_func
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects|matched no|matches no} $line]} {
    lappend failures "constraint matches nothing: [string trim $line]"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained endpoint|no clock} $line]} {
    lappend failures "unconstrained: [string trim $line]"
  }
}

# Supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  lappend failures "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Macros
proc macro_failures {} {
  global block
  set found {}
  set die  [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend found "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend found "[$inst getName] leaves the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend found "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other ne $inst && [$box overlaps [$other getBBox]]} {
        lappend found "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  return $found
}
lappend failures {*}[macro_failures]

if {[llength $failures]} {
  foreach failure $failures {
    puts "global_place: $failure"
  }
  error "global_place: [llength $failures] check(s) failed before placement"
}

# Band of new cells
# The placer gives cells of no region no room, since the bands cover the
# core, so cells added after the regions (scan's tie cells) join the band
# of a cell that they drive.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set group "NULL"
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [[$load getInst] getGroup] ne "NULL"} {
        set group [[$load getInst] getGroup]
        break
      }
    }
  }
  if {$group eq "NULL"} {
    lappend failures "[$inst getName] belongs to no band and drives no cell of one"
    continue
  }
  $group addInst $inst
  incr joined
}
puts "global_place: $joined new cells joined the band of their loads"
if {[llength $failures]} {
  error "global_place: [join $failures {; }]"
}

# Placement
# The target density sits a little above the fullest region, since the
# placer refuses a region that is fuller than the target. At 6 points
# above it the storage arrays packed to the target and left holes beside
# them, and global routing overflowed M4 over both arrays by 169 tracks
# at 90 to 95% usage (run L8), so the margin is kept small and the arrays
# spread over their band.
set fullest 0.0
foreach region [$block getRegions] {
  set area 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  foreach box [$region getBoundaries] {
    set fullest [expr {max($fullest, $area / double([$box getDX] * [$box getDY]))}]
  }
}
set density [expr {min(0.92, $fullest + $density_margin)}]
puts [format "global_place: fullest region %.1f%%, target density %.2f" [expr {100 * $fullest}] $density]

# No timing-driven mode: its trial buffers join no region, which leaves
# them no room, and the placer then diverged (GPL-0305).
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
global_placement -density $density -routability_driven

# PHY clock muxes at their pins
# The rx and tx muxes also take scan_clk from the east edge, so the placer
# left them away from the capture flops and tx_drive (run L8). Each moves
# beside its clock pin, where the tree stage holds it; the legalizer finds
# the site.
set core [$block getCoreArea]
foreach kind {rx tx} {
  set pin [lindex [[$block findBTerm ${kind}_clk] getBPins] 0]
  set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "u_${kind}_clock_mux/*" [$inst getName]]} {
      $inst setLocation [expr {[$core xMin] + round(2.0 * [$block getDbUnitsPerMicron])}] $y
      incr moved
    }
  }
  if {!$moved} {
    error "global_place: no cell of u_${kind}_clock_mux"
  }
}

# The core mux goes beside its two clock pins on the east edge. Left free,
# the tree builder moved it 53 um to the centre of its sinks, so its inputs
# ran that far unbuffered from the pins at up to 0.43 ns of slew, and the
# lane's core tree reached 94 ps of skew (runs L8 and S4). From the pins the
# tree's own buffers carry the clock to the sinks.
set ys {}
foreach name {core_clk scan_clk} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {[string match "u_core_clock_mux/*" [$inst getName]]} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {[$core xMax] - $width - round(2.0 * [$block getDbUnitsPerMicron])}] $y
    incr moved
  }
}
if {!$moved} {
  error "global_place: no cell of u_core_clock_mux"
}

set failures [macro_failures]
if {[llength $failures]} {
  error "global_place: [join $failures {; }]"
}

write_db $build/7_global_place.odb
stage_done global_place
