# ============================================================================
# setup.tcl : paths, libraries and corners of the top's stages
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(RELAY_BUILD)
set lane_views   $::env(LANE_VIEWS)
set flow_dir     [file dirname [info script]]

set_thread_count $::env(RELAY_THREADS)
file mkdir $build_dir/reports

# Every Vt flavour is read, so that any netlist links. Repair picks only the
# flavours listed in RELAY_VT.
set vt_tags {R L SL}
set sram_master fakeram_256x64

proc read_physical_views {} {
  global platform_dir lane_views vt_tags sram_master
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
  read_lef $lane_views/lane.lef
}

# SS and FF, each with the lane's own view at that corner: its view for
# max (setup) analysis and its min view, whose output arcs are its earliest
# clock-to-output, for min (hold) analysis. The SRAM has a typical view
# only, so the same file serves both corners.
proc read_timing_views {} {
  global platform_dir lane_views vt_tags sram_master
  set lib_dir $platform_dir/lib/NLDM
  define_corners ss ff
  foreach corner {ss ff} tag {SS FF} {
    foreach vt $vt_tags {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/$sram_master.lib
    read_liberty -corner $corner -max $lane_views/lane_[string tolower $tag].lib
    read_liberty -corner $corner -min $lane_views/min/lane_[string tolower $tag].lib
  }
}

# Cells that repair must not use: the platform's list, the flop without a
# scan twin, and every flavour outside RELAY_VT.
proc set_repair_dont_use {} {
  global vt_tags
  set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set allowed {}
  foreach vt $::env(RELAY_VT) {
    lappend allowed [string map {VT {}} $vt]
  }
  foreach tag $vt_tags {
    if {$tag ni $allowed} {
      lappend dont_use *_ASAP7_75t_$tag
    }
  }
  set_dont_use [get_lib_cells $dont_use]
}

# Once the tree is built, clocks are propagated and the port budgets count
# from the registers' mean arrival, so the parasitics are estimated (by the
# given option of estimate_parasitics) before the SDC is read.
proc read_constraints {{estimate ""} {sdc ""}} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the
  # power grid analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer $::env(RELAY_CLOCK_RC_LAYER)
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
  }
  read_sdc [expr {$sdc eq "" ? $::env(RELAY_SDC) : $sdc}]
}

# ----------------------------------------------------------------------------
# Lane rows
# ----------------------------------------------------------------------------
# The y (um) of each lane row's centre line, lowest first: the grid's M8
# pairs and the bump rows follow them
proc lane_centre_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lane"} {
      set box [$inst getBBox]
      lappend rows [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [lsort -real -unique $rows]
}

# ----------------------------------------------------------------------------
# Buffers by hand
# ----------------------------------------------------------------------------
# Centre of a port's pin, in um
proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer between a port and everything else on its net, placed at the
# given point. The port keeps its net, so the netlist keeps its names.
proc buffer_port {port master location} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  set name  [string map {[ _ ] {}} $port]
  set inner [odb::dbNet_create $block ${name}_port_net]
  set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_port_buffer]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$cell findITerm A] connect $inner
    [$cell findITerm Y] connect $net
  } else {
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $inner
  }
  place_cell $cell $location
  return $cell
}

# Place a cell with its centre nearest the point, inside the core rows
proc place_cell {inst location} {
  lassign $location x y
  set master [$inst getMaster]
  set core [[ord::get_db_block] getCoreArea]
  set llx [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set lly [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  set llx [expr {max([$core xMin], min($llx, [$core xMax] - [$master getWidth]))}]
  set lly [expr {max([$core yMin], min($lly, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $llx $lly
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Stage start and end
# ----------------------------------------------------------------------------
proc begin_stage {name {input ""}} {
  global build_dir stage_name stage_start
  set stage_name  $name
  set stage_start [clock milliseconds]
  if {$input ne ""} {
    read_db $build_dir/$input.odb
  }
}

proc end_stage {{output ""}} {
  global build_dir
  if {$output ne ""} {
    write_db $build_dir/$output.odb
  }
  log_stage_time
}

# The stage's time since begin_stage, appended to reports/runtime.txt; a
# stage that writes its database before its last reports calls it itself.
proc log_stage_time {} {
  global build_dir stage_name stage_start
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set log [open $build_dir/reports/runtime.txt a]
  puts $log [format "%-14s %8.1f s" $stage_name $seconds]
  close $log
  puts [format "stage %s: %.1f s" $stage_name $seconds]
}

# Violations that the detailed router left
source [file join $flow_dir .. common router.tcl]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The lane's own core_clk insertion at a corner, as its view's clock tree
# path gives it: the early (min), late (max) or mean of the two, in ps.
# RELAY_LANE_LATENCY (ps), if set, stands in for all three.
proc lane_latency {corner {which mean}} {
  global lane_views lane_latency_of
  if {$::env(RELAY_LANE_LATENCY) ne ""} {
    return $::env(RELAY_LANE_LATENCY)
  }
  if {![info exists lane_latency_of($corner,min)]} {
    set file [open $lane_views/lane_$corner.lib]
    set text [read $file]
    close $file
    set text [string range $text [string first {pin("core_clk")} $text] end]
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] \
        {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> lane_latency_of($corner,$kind)]} {
        error "no $kind clock tree path on core_clk in lane_$corner.lib"
      }
    }
    set lane_latency_of($corner,mean) \
      [expr {($lane_latency_of($corner,min) + $lane_latency_of($corner,max)) / 2.0}]
  }
  return $lane_latency_of($corner,$which)
}

# Arrival of the clock's rising edge at a pin, in ps, late or early, at one
# corner. After any change to the netlist, update_arrivals must run first.
proc update_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

proc clock_arrival {pin corner side} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner " [$path tag]]} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late arrivals at the top's flops
proc register_latencies {corner} {
  update_arrivals
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || ![[$inst getMaster] isSequential]
        || [string match ICG* [[$inst getMaster] getName]]} continue
    set arrival [clock_arrival [$inst getName]/CLK $corner max]
    if {$arrival ne ""} {
      lappend found $arrival
    }
  }
  return $found
}

# Mean arrival at each lane's flops: the trunk's at the pin and the lane's own
proc lane_arrivals {corner {which mean}} {
  update_arrivals
  set found {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend found [expr {[clock_arrival u_lane$lane/core_clk $corner max] + [lane_latency $corner $which]}]
  }
  return $found
}

# Insertion and skew of each clock's sinks at SS and FF. The lanes' flops
# span their view's early to late clock tree path.
proc report_clock_table {file} {
  global sram_master
  set out [open $file w]
  puts $out [format "%-6s %-24s %10s %10s %10s %10s" corner sinks min_ps mean_ps max_ps skew_ps]
  update_arrivals
  foreach corner {ss ff} {
    set rows {}
    set pins {}
    for {set lane 0} {$lane < 8} {incr lane} {
      lappend pins [clock_arrival u_lane$lane/core_clk $corner max]
    }
    lappend rows "core_clk lane pins" $pins
    lappend rows "core_clk lane flops" [concat [lane_arrivals $corner min] [lane_arrivals $corner max]]
    lappend rows "core_clk top registers" [register_latencies $corner]
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [clock_arrival [$inst getName]/clk $corner max]
      }
    }
    lappend rows "core_clk log SRAMs" $srams
    foreach kind {rx_clk tx_clk} {
      set pins {}
      for {set lane 0} {$lane < 8} {incr lane} {
        lappend pins [clock_arrival u_lane$lane/$kind $corner max]
      }
      lappend rows "$kind lane pins" $pins
    }
    foreach {label values} $rows {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-6s %-24s %10.1f %10.1f %10.1f %10.1f" $corner $label $low [mean $values] \
        $high [expr {$high - $low}]]
    }
  }
  close $out
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# WNS and TNS of each clock's path group at one corner, in ps. A search
# frees the path ends of the one before, so each slack is read at once.
proc report_clock_slack {corner file} {
  set out [open $file w]
  puts $out [format "%-10s %-6s %10s %12s %9s" clock check wns_ps tns_ps failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
        -group_path_count 1]
      if {[llength $worst] == 0} continue
      set worst_slack [get_property [lindex $worst 0] slack]
      set total 0.0
      set failing 0
      foreach path_end [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path_end slack]}]
        incr failing
      }
      puts $out [format "%-10s %-6s %10.1f %12.1f %9d" $clock $check $worst_slack $total $failing]
    }
  }
  close $out
  puts [exec cat $file]
}

# Standard cell area over the core left free by the macros. Fillers are
# left out; taps count.
proc report_utilization {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set out [open $file w]
  puts $out [format "core_area_um2        %10.1f" $core_area]
  puts $out [format "macro_area_um2       %10.1f" $macro_area]
  puts $out [format "cell_area_um2        %10.1f" $cell_area]
  puts $out [format "cells                %10d" $cells]
  puts $out [format "utilization_pct      %10.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "free_core_util_pct   %10.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
  close $out
  puts [exec cat $file]
}

# Electrical repair with the constant inputs lifted. Func mode holds
# test_mode and scan_en by case analysis, and repair leaves a constant net
# as it is, so the clock gate clones that the tree stage adds on scan_en
# reached sign-off at up to 0.48 ns of slew (runs R6 and S4). Both nets
# switch in test. A margin (%) off the slew and capacitance limits leaves
# room for the gap between estimated and extracted wires.
proc repair_design_with_constants {{margin 0}} {
  set constants [get_ports {test_mode scan_en}]
  unset_case_analysis $constants
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 $constants
}
