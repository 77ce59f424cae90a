# ============================================================================
# global_place.tcl : timing-driven global placement of relay
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage global_place 5_taps

read_timing_views
read_constraints

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every data port gets a buffer of its own. PHY and lane scan buffers land
# in the port strips, codec buffers under their pins. buffer_ports skips
# the clocks, which the clock tree stage buffers, and inputs under case
# analysis. Of those, scan_en switches in shift mode, so it is buffered
# here by hand. test_mode is constant in every mode. buffer_ports also
# passes over outputs that case analysis holds constant, which the lanes'
# chain outputs are in func mode behind their test_mode gates; they switch
# in shift mode, so every output still driven by a cell other than a
# buffer gets one here by hand too (R14 left 128 such ports, record S10).
set_repair_dont_use
buffer_ports -inputs -outputs -buffer_cell $::env(RELAY_PORT_BUFFER)
buffer_port scan_en $::env(RELAY_PORT_BUFFER) [port_centre scan_en]
set by_hand 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      buffer_port [$bterm getName] $::env(RELAY_PORT_BUFFER) [port_centre [$bterm getName]]
      incr by_hand
      break
    }
  }
}
puts "global_place: $by_hand output ports buffered by hand"

# ----------------------------------------------------------------------------
# Codec port bands
# ----------------------------------------------------------------------------
# The h2c port is fenced into the band above the lanes and the c2h port into
# the band below, so that the port registers sit under their pins. A port's
# cells are those whose top-level instance matches the pattern. Other cells
# may share the bands. The fences guide this stage only and are removed
# after it, because the legalizer keeps every cell outside a group out of
# a region, and the buffers added from here on belong to no group.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set lanes_top    [$core yMin]
set lanes_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane"} continue
  set lanes_top    [expr {max($lanes_top, [[$inst getBBox] yMax])}]
  set lanes_bottom [expr {min($lanes_bottom, [[$inst getBBox] yMin])}]
}
foreach {band pattern y_low y_high} [list \
    north $::env(RELAY_NORTH_UNITS) $lanes_top [$core yMax] \
    south $::env(RELAY_SOUTH_UNITS) [$core yMin] $lanes_bottom] {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $y_low [$core xMax] $y_high
  set group [odb::dbGroup_create $region $band]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![regexp $pattern [$inst getName]]} continue
    $group addInst $inst
    incr members
  }
  if {$members == 0} {
    error "no cell matches $pattern for the $band band"
  }
  puts "band $band: $members cells matching $pattern"
}

# Placement
global_placement \
  -density $::env(RELAY_DENSITY) \
  -timing_driven

# Fences off
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------
# The placer ignores the clock net and leaves the core clock mux where its
# other pins pull it, which was a west channel. The mux is the root of the
# top's tree, so it is moved to just below the core_clk pin, and detailed
# placement legalizes it there.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMax] - [ord::microns_to_dbu 1.0]}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![regexp $::env(RELAY_CLOCK_ROOT) [$inst getName]]} continue
  $inst setLocation $root_x [expr {$root_y - [[$inst getMaster] getHeight]}]
  incr moved
}
if {$moved == 0} {
  error "no cell matches $::env(RELAY_CLOCK_ROOT) for the clock root"
}

estimate_parasitics -placement
report_worst_slack -max
end_stage 6_global_place
