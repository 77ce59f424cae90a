# ============================================================================
# cts.tcl : lane clock trees behind the three clock muxes
# ============================================================================

source flow/lane/setup.tcl
source flow/lane/adopt.tcl

load_stage $build/9_detail_place.odb {SS}
read_sdc $sdc_func
set db    [ord::get_db]
set block [ord::get_db_block]
set before [free_cells]

# Clock gates
# The gated branches set the insertion of each tree. An x4 gate drives
# its branch's first buffer level directly, and saves a level there.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# The platform's clock wire estimate is 51 ohm/um, where M5 has 19
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# Clock muxes
# The tree builder moves a root's driver towards its sinks, which put the
# tx mux 52 um from its pin and the core mux 53 um from its pins (run L8).
# All three muxes stay fixed beside their pins.
foreach inst [$block getInsts] {
  if {[string match "u_rx_clock_mux/*" [$inst getName]] || [string match "u_tx_clock_mux/*" [$inst getName]]
      || [string match "u_core_clock_mux/*" [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Trees
# Each gated entry gets a four-level tree of its own. With the x12f as the
# wire buffer and dummy loads for balance, those trees took 4.5% of the core
# in the deskew and transmit storage, where the router ran short of tracks.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -tree_buf BUFx4_ASAP7_75t_L \
  -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# Capture branch
# The PHY's 60 ps of input hold is measured against the capture flops'
# clock, so they hang straight off the rx_clk mux on a branch of their own,
# one x12 root and four leaves by height, beside the receive pins.
set mux_net [[[$block findInst u_rx_clock_mux/_4_] findITerm Y] getNet]
set capture {}
foreach inst [$block getInsts] {
  if {[module_base $inst] eq "rx_capture" && [[$inst getMaster] isSequential]} {
    lappend capture $inst
  }
}
set capture [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $capture]

proc place_at_centre {inst members} {
  set x 0
  set y 0
  foreach member $members {
    lassign [$member getLocation] mx my
    incr x $mx
    incr y $my
  }
  $inst setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $inst setPlacementStatus PLACED
}

# Three buffers ahead of the root bring the branch to within the port
# window of the rx registers' mean arrival. At 161 ps against a mean of
# 226 ps it was 65 ps early (run L6), over the 5% window and the 80 ps
# skew, and with two it was still 90 ps ahead of the latest register (L8).
set delay_master [$db findMaster BUFx6f_ASAP7_75t_L]
set feed_net $mux_net
for {set stage 0} {$stage < 3} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master rx_capture_clkbuf_delay_$stage]
  set delay_net [odb::dbNet_create $block rx_capture_clk_delay_$stage]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect $feed_net
  [$delay findITerm Y] connect $delay_net
  place_at_centre $delay $capture
  set feed_net $delay_net
}

set root_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set root     [odb::dbInst_create $block $root_master rx_capture_clkbuf_root]
set root_net [odb::dbNet_create $block rx_capture_clk_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $feed_net
[$root findITerm Y] connect $root_net
place_at_centre $root $capture

set emptied {}
set leaves 4
set size [expr {int(ceil(double([llength $capture]) / $leaves))}]
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  set members  [lrange $capture [expr {$leaf * $size}] [expr {($leaf + 1) * $size - 1}]]
  set buffer   [odb::dbInst_create $block $leaf_master rx_capture_clkbuf_leaf_$leaf]
  set leaf_net [odb::dbNet_create $block rx_capture_clk_leaf_$leaf]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $leaf_net
  place_at_centre $buffer $members
  foreach inst $members {
    set clock_pin [$inst findITerm CLK]
    lappend emptied [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
}

# Tree buffers left without a load go, level by level towards the root
while {[llength $emptied]} {
  set next {}
  foreach net [lsort -unique $emptied] {
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      set input  [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      lappend next $input
    }
    odb::dbNet_destroy $net
  }
  set emptied $next
}

puts "cts: [adopt_new_cells $before] clock buffers joined a region"
detailed_placement
check_placement

write_db $build/10_cts.odb

# Insertion and skew with the tree as built, at SS
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_skew
report_clock_latency > $build/reports/cts_latency.txt
report_checks -path_delay min -through [get_pins rx_capture_clkbuf_leaf_0/Y] -format full_clock_expanded
stage_done cts
