# ============================================================================
# scan_chains.tcl : stitch the lane's scan chains by location
# ============================================================================

source flow/lane/setup.tcl
source flow/lane/adopt.tcl

load_stage $build/10_cts.odb {SS}
read_sdc $sdc_func
set db    [ord::get_db]
set block [ord::get_db_block]

# Chains per domain
# Each domain's flops are cut into vertical strips of equal count, one
# chain a strip, so every chain stays within one clock and about 600 flops.
set domains {}
set total 0
foreach clock {core_clk rx_clk tx_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
  incr total [llength $flops]
}

set scan_ports 0
while {[$block findBTerm "scan_in\[$scan_ports\]"] ne "NULL"} {
  incr scan_ports
}

set chains_of [dict create]
foreach clock [lsort -command {apply {{a b} {
    upvar domains domains
    expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}}}} [dict keys $domains]] {
  set count [llength [dict get $domains $clock]]
  dict set chains_of $clock [expr {max(1, int(ceil(double($count) / $total * $scan_ports)))}]
}
# Round the largest domain's share so the counts add up to the ports
set largest core_clk
set others [expr {[tcl::mathop::+ {*}[dict values $chains_of]] - [dict get $chains_of $largest]}]
dict set chains_of $largest [expr {$scan_ports - $others}]

# Strips and order
# The chains are stitched on the built trees. Flops of one clock leaf are
# kept together, so that most links join two flops of equal clock arrival
# and need no hold buffer. Each domain's leaves are taken west to east and
# cut into strips of equal count, one chain a strip. Within a strip the
# chain starts at the north edge, where scan_in sits, and goes leaf by
# leaf, then flop by flop, to the nearest one not yet taken.
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Index of the entry nearest a point, each entry led by its x and y
proc nearest {point entries} {
  lassign $point px py
  set best 0
  set best_distance Inf
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 0] - $px) + abs([lindex $entry 1] - $py)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set strips {}
dict for {clock flops} $domains {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set by_x {}
  dict for {leaf members} $leaves {
    lappend by_x [list [lindex [centre $members] 0] $members]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $by_x] {
    lappend ordered {*}[lindex $entry 1]
  }

  set chains [dict get $chains_of $clock]
  set size [expr {int(ceil(double([llength $ordered]) / $chains))}]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set strip [lrange $ordered $first [expr {$first + $size - 1}]]
    set groups [dict create]
    foreach inst $strip {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set clusters {}
    dict for {leaf members} $groups {
      lappend clusters [list {*}[centre $members] $members]
    }
    set chain {}
    set here [list [lindex [centre $strip] 0] 1e12]
    while {[llength $clusters]} {
      set next [nearest $here $clusters]
      set members [lindex $clusters $next 2]
      set clusters [lreplace $clusters $next $next]
      while {[llength $members]} {
        set points [lmap inst $members {list {*}[$inst getLocation] $inst}]
        set pick [nearest $here $points]
        set inst [lindex $members $pick]
        set members [lreplace $members $pick $pick]
        lappend chain $inst
        set here [$inst getLocation]
      }
    }
    lappend strips [list [lindex [centre $chain] 0] $clock $chain]
  }
}
if {[llength $strips] != $scan_ports} {
  error "scan_chains: [llength $strips] strips for $scan_ports scan ports"
}

# Strips take the ports in order of x, west to east
proc port_x {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
for {set index 0} {$index < $scan_ports} {incr index} {
  lappend ports [list $index [port_x "scan_in\[$index\]"]]
}
set ports [lsort -integer -index 1 $ports]
set strips [lsort -real -index 0 $strips]

# Stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set ties {}
set chain_lines {}
set longest 0
foreach port $ports strip $strips {
  set index [lindex $port 0]
  lassign $strip mean_x clock flops

  # scan_in gets a port buffer beside its pin
  set in_net  [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffer  [odb::dbInst_create $block $buffer_master "scan_in_${index}_buffer"]
  set driven  [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $driven
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [ord::microns_to_dbu $row_height]}]
  $buffer setPlacementStatus PLACED
  join_nearest_region $buffer

  set previous $driven
  foreach inst $flops {
    set si [$inst findITerm SI]
    set tie [$si getNet]
    if {$tie ne "NULL"} {
      dict set ties [$tie getName] 1
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out keeps its port buffer, now driven by the chain's last flop
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq ""} {
    error "scan_chains: scan_out\[$index\] has no port buffer"
  }
  set buffer_in [$out_buffer findITerm A]
  set tie [$buffer_in getNet]
  if {$tie ne "NULL"} {
    dict set ties [$tie getName] 1
    $buffer_in disconnect
  }
  $buffer_in connect $previous

  set longest [expr {max($longest, [llength $flops])}]
  lappend chain_lines [concat chain $index $clock [llength $flops] [lmap inst $flops {$inst getName}]]
}

# Tie cells left without a load
set removed 0
foreach name [dict keys $ties] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

detailed_placement
check_placement

# Every scan flop on exactly one chain
set listed [dict create]
foreach line $chain_lines {
  foreach name [lrange $line 4 end] {
    dict incr listed $name
  }
}
set missing 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![dict exists $listed [$inst getName]] || [dict get $listed [$inst getName]] != 1} {
      incr missing
    }
  }
}
if {$missing} {
  error "scan_chains: $missing scan flops are on no chain or on more than one"
}

set file [open $build/reports/scan_chains.txt w]
puts $file [join [lsort -command {apply {{a b} {expr {[lindex $a 1] - [lindex $b 1]}}}} $chain_lines] "\n"]
close $file
dict for {clock chains} $chains_of {
  puts "scan_chains: $clock [llength [dict get $domains $clock]] flops on $chains chains"
}
puts "scan_chains: [llength $chain_lines] chains, longest $longest flops, $removed tie cells removed"

write_db $build/11_scan_chains.odb
stage_done scan_chains
