# ============================================================================
# scan.tcl : SDFH swap and location-ordered chains of the top
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage scan 8_detail_place

read_timing_views
read_constraints
set_repair_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synchronizer flops
# ----------------------------------------------------------------------------
# The hierarchical netlist names one module for each instance, so the paths
# of sync_bit and reset_sync come from its module names. Their flops keep
# their plain masters and stay off the chains.
set exempt_paths {}
set netlist [open $::env(RELAY_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\(?:sync_bit|reset_sync)\$relay\.(\S+)\s} $line -> path]} {
    lappend exempt_paths "$path."
  }
}
close $netlist
if {[llength $exempt_paths] == 0} {
  error "scan: no sync_bit or reset_sync instance in $::env(RELAY_NETLIST)"
}

proc exempt {name} {
  global exempt_paths
  set path [string map {\\ {} / .} $name]
  foreach prefix $exempt_paths {
    if {[string first $prefix $path] == 0} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# Each flop's domain is the functional clock at its clock pin.
set domain_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isBlock]} continue
    dict lappend domain_of [$inst getName] [get_name $clock]
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set scan_enable [[[$block findInst u_lane0] findITerm scan_en] getNet]
set swapped {}
set kept 0
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [$inst isBlock] || [string match ICG* $master]} continue
  set name [$inst getName]
  if {[exempt $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    lappend other "$name ($master)"
    continue
  }
  set clocks [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : {}}]
  if {[llength $clocks] != 1} {
    lappend other "$name (clocks: $clocks)"
    continue
  }

  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set links {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend links [list [[$iterm getMTerm] getName] [$iterm getNet]]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach link $links {
    lassign $link pin net
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  lappend swapped [list $scan [lindex $clocks 0]]
}
if {[llength $other]} {
  error "scan: [llength $other] flops with no scan twin or one clock: [join [lrange $other 0 9] {, }]"
}
puts "scan: [llength $swapped] flops swapped to SDFH, $kept synchronizer flops kept"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The top's own chains take the ports above the lanes' 128. Each domain gets
# chains in proportion to its flops. Its flops are ordered along a
# serpentine over bands of 40 rows, from the south edge, where the scan
# ports are, and the order is cut into runs of equal length.
set first_port   [expr {8 * 16}]
set chain_count  $::env(RELAY_SCAN_CHAINS)
set band         [ord::microns_to_dbu [expr {40 * 0.27}]]

set by_domain [dict create]
foreach entry $swapped {
  lassign $entry inst clock
  dict lappend by_domain $clock $inst
}
set total [llength $swapped]
set chains_left $chain_count
set domains [lsort -command {apply {{a b} {
  upvar by_domain by_domain
  expr {[llength [dict get $by_domain $b]] - [llength [dict get $by_domain $a]]}}}} [dict keys $by_domain]]
set chains {}
foreach clock $domains {
  set flops [dict get $by_domain $clock]
  if {$clock eq [lindex $domains end]} {
    set share $chains_left
  } else {
    set share [expr {max(1, round(double([llength $flops]) / $total * $chain_count))}]
  }
  incr chains_left -$share

  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set length [expr {int(ceil(double([llength $ordered]) / $share))}]
  for {set first 0} {$first < [llength $ordered]} {incr first $length} {
    lappend chains [list $clock [lrange $ordered $first [expr {$first + $length - 1}]]]
  }
}
if {[llength $chains] != $chain_count} {
  error "scan: [llength $chains] chains for $chain_count ports"
}

# Stitching
# scan_in gets a port buffer. scan_out is tied low in the RTL; the tie goes
# and the chain's last QN drives the port through its buffer.
set port_buffer $::env(RELAY_PORT_BUFFER)
set chain_lines {}
set removed 0
set longest 0
set port $first_port
foreach chain $chains {
  lassign $chain clock flops

  set buffer [buffer_port "scan_in\[$port\]" $port_buffer [port_centre "scan_in\[$port\]"]]
  set previous [[$buffer findITerm Y] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan: scan_out\[$port\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match TIE* [[$driver_inst getMaster] getName]]} {
    odb::dbInst_destroy $driver_inst
    incr removed
    set out_buffer [buffer_port "scan_out\[$port\]" $port_buffer [port_centre "scan_out\[$port\]"]]
    set input [$out_buffer findITerm A]
  } else {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $input connect $previous

  set longest [expr {max($longest, [llength $flops])}]
  lappend chain_lines [concat chain $port $clock [llength $flops] [lmap inst $flops {$inst getName}]]
  incr port
}

# Every scan flop on exactly one chain
set listed [dict create]
foreach line $chain_lines {
  foreach name [lrange $line 4 end] {
    dict incr listed $name
  }
}
set missing 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && (![dict exists $listed [$inst getName]] || [dict get $listed [$inst getName]] != 1)} {
    incr missing
  }
}
if {$missing} {
  error "scan: $missing scan flops are on no chain or on more than one"
}

set file [open $build_dir/reports/scan_chains.txt w]
puts $file [join $chain_lines "\n"]
close $file
puts "scan: [llength $chain_lines] chains, longest $longest flops, $removed tie cells removed"

# ----------------------------------------------------------------------------
# Legalize and repair
# ----------------------------------------------------------------------------
# The scan enable now reaches every flop, and each chain adds a load to a
# QN net, so the electrical repair runs again before the tree. The
# functional SDC holds scan_en at 0 and repair passes over a constant net,
# so the case is lifted here to give the enable its buffer tree.
global_connect
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement
check_placement -verbose
report_design_area
end_stage 9_scan
