# ============================================================================
# scan_clock.tcl : balance scan_clk at the registers, shift repair
# ============================================================================

source flow/lane/setup.tcl
source flow/lane/adopt.tcl

load_stage $build/11_scan_chains.odb {SS}
set db     [ord::get_db]
set block  [ord::get_db_block]
set before [free_cells]

set ::clock_tree_built 1
read_sdc constraints/lane_shift.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

# Registers of each clock mux
# A register's clock is traced back through the tree's buffers and clock
# gates to the mux that roots it.
set muxes {core rx tx}
set mux_of_net [dict create]
proc mux_of {net} {
  global mux_of_net muxes
  if {[dict exists $mux_of_net $net]} {
    return [dict get $mux_of_net $net]
  }
  set start $net
  set found ""
  set seen 0
  while {$found eq "" && $net ne "NULL" && [incr seen] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    foreach mux $muxes {
      if {[string match "u_${mux}_clock_mux/*" [$driver getName]]} {
        set found $mux
      }
    }
    set next "NULL"
    foreach input {A CLK} {
      set iterm [$driver findITerm $input]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  dict set mux_of_net $start $found
  return $found
}

set pins_of [dict create core {} rx {} tx {}]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set mux [mux_of [$iterm getNet]]
  if {$mux eq ""} {
    error "scan_clock: no clock mux behind [get_full_name $pin]"
  }
  dict lappend pins_of $mux $pin
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF"} {
      error "scan_clock: no scan_clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $time}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Scan feed of each mux
# scan_clk may reach a mux through repair buffers, which count as feed.
set port_net [[$block findBTerm scan_clk] getNet]
proc feed_pin {mux} {
  global port_net
  set nets [list $port_net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match "u_${mux}_clock_mux/*" [$inst getName]]} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan_clock: scan_clk does not reach the $mux clock mux"
}

# Feeds
# The muxes sit up to about 115 um from the scan_clk pin. Each takes
# scan_clk over a repeater chain of its own, laid on the line from the pin,
# and the chains are kept from later repair, which would otherwise buffer
# the long feeds after the balance below and shift one tree against the
# others (run L9).
set dbu          [$block getDbUnitsPerMicron]
set feed_master  [$db findMaster BUFx4f_ASAP7_75t_L]
set feed_spacing [expr {45.0 * $dbu}]
set port_box     [[$block findBTerm scan_clk] getBBox]
set port_x       [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y       [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set old_feed {}
foreach mux $muxes {
  set pin [feed_pin $mux]
  set old [$pin getNet]
  if {$old ne $port_net} {
    lappend old_feed $old
  }
  lassign [[$pin getInst] getLocation] mux_x mux_y
  set length [expr {abs($mux_x - $port_x) + abs($mux_y - $port_y)}]
  set count  [expr {max(1, int(ceil($length / $feed_spacing)))}]
  $pin disconnect
  set net $port_net
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $feed_master scan_clk_${mux}_feed_buffer_$step]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_clk_${mux}_feed_net_$step]
    [$buffer findITerm Y] connect $net
    set x [expr {round($port_x + ($mux_x - $port_x) * double($step) / $count)}]
    set y [expr {round($port_y + ($mux_y - $port_y) * double($step) / $count)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setSigType CLOCK
  }
  $pin connect $net
  puts [format "scan_clock: %s feed %.1f um, %d repeaters" $mux [expr {double($length) / $dbu}] $count]
}

# Repair buffers left without a load from the old feed
set removed 0
while {[llength $old_feed]} {
  set net [lindex $old_feed 0]
  set old_feed [lrange $old_feed 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lappend old_feed [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "scan_clock: $removed repair buffers of the old feed removed"
estimate_parasitics -placement

# Balance
# In shift mode every register is on scan_clk, and the scan_en timing makes
# every functional path a scan_clk path, crossings included. Each mux whose
# registers' mean is early gets scan_clk through a chain of buffers beside
# it that brings the mean to the latest tree's. A buffer that leaves the
# gap wider than before is taken out again.
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set unbalanced [dict create]
foreach mux $muxes {
  dict set unbalanced $mux [mean_arrival [dict get $pins_of $mux]]
}
set target [tcl::mathfunc::max {*}[dict values $unbalanced]]
foreach mux $muxes {
  set pin   [feed_pin $mux]
  set added 0
  set mean  [dict get $unbalanced $mux]
  while {$added < 24 && $mean < $target} {
    set feed   [$pin getNet]
    set buffer [odb::dbInst_create $block $delay_master scan_clk_${mux}_delay_$added]
    set net    [odb::dbNet_create $block scan_clk_${mux}_feed_$added]
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [[$pin getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set next [mean_arrival [dict get $pins_of $mux]]
    if {abs($target - $next) >= abs($target - $mean)} {
      $pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $pin connect $feed
      estimate_parasitics -placement
      break
    }
    set mean $next
    incr added
  }
  puts [format "scan_clock: %s registers %.1f ps before, %.1f ps after %d buffers, target %.1f ps" \
    $mux [dict get $unbalanced $mux] $mean $added $target]
}

# The feeds and their delay cells are final from here. global_connect
# passes over do-not-touch cells, so their supply pins are tied first
# (sign-off's grid check found the 16 feed cells of the first release run
# on no supply net).
global_connect
set kept 0
foreach net [$block getNets] {
  if {$net eq $port_net || [string match scan_clk_*_feed_* [$net getName]]} {
    $net setDoNotTouch 1
    incr kept
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_clk_*_feed_buffer_* [$inst getName]]
      || [string match scan_clk_*_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "scan_clock: $kept feed nets and cells kept from repair"

# Shift repair
# scan_en and scan_clk only switch in this mode, so their slew and the
# shift paths' hold are repaired here, with the trees built. The bands
# cover the core, so every new cell joins one before it is legalized.
puts "scan_clock: [adopt_new_cells $before] delay buffers joined a region"
detailed_placement
estimate_parasitics -placement
repair_design
# Shift hold is repaired here only, and the later func repairs, routing
# and extraction moved these paths by up to 27 ps (trial L10t on run L9's
# layout), so the margin covers that drift.
repair_timing -hold -hold_margin 30 -max_buffer_percent 10
puts "scan_clock: [adopt_new_cells $before] new cells joined a region"
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build/11_scan_clock.odb

set report [open $build/reports/scan_clock.txt w]
foreach mux $muxes {
  puts $report [format "%-4s %5d registers  mean scan_clk arrival %6.1f ps" $mux \
    [llength [dict get $pins_of $mux]] [mean_arrival [dict get $pins_of $mux]]]
}
foreach delay {max min} {
  puts $report [format "shift %s wns %8.1f ps tns %10.1f ps" $delay \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
close $report
report_checks -path_delay min -group_path_count 3 > $build/reports/scan_clock_paths.txt
stage_done scan_clock
