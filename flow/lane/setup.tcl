# ============================================================================
# setup.tcl : lane paths, corners and floorplan settings
# ============================================================================

set build        [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/lane"}]
set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set sdc_func     [expr {[info exists ::env(LANE_SDC)] ? $::env(LANE_SDC) : "constraints/lane_func.sdc"}]

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
set vt_flavors   {L R SL}
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set site_width   0.054
set row_height   0.270

# Sizing and repair use the synthesis list, with SDFH free so that the
# scan flops can be resized.
set dont_use_cells {
  *x1p*_ASAP7*     A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7*  INV*xp*_ASAP7*
  MAJI*xp*_ASAP7*  NAND*xp*_ASAP7*   NOR*xp*_ASAP7*  O2A1O1*xp*_ASAP7*
  OAI*xp*_ASAP7*   XNOR*xp*_ASAP7*   XOR*xp*_ASAP7*  HA*xp*_ASAP7*
  SDFL*            DFFHQx4_ASAP7*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization      0.58
set aspect_ratio     1.7
set core_margin      1.08
set die_x_step       0.432
set die_y_step       2.16
set min_route_layer  M2
set max_route_layer  M5

# Pins: edge, layer and the ports from the first end of the edge (north or
# west) in bit order. A bus name takes all its bits, name[a:b] a range.
set pin_layer(west)  M4
set pin_layer(east)  M4
set pin_layer(north) M5
set pin_layer(south) M5
set pin_length       0.240

# Each group takes a span of its edge, from the north or west end. A span
# end of "split" is the line between the receive and transmit bands, so the
# PHY pins and the word buses face the band that carries them. The parser's
# log port leaves over the north edge above the parser, so that its nets
# never cross the deskew storage, and scan_clk sits beside core_clk, since
# the top feeds both from one clock net.
set pin_groups {
  west  0     split {phy_rx_data[0:63] rx_clk phy_rx_data[64:127] rx_rst_n}
  west  split 1     {phy_tx_data[0:63] tx_clk phy_tx_data[64:127] tx_rst_n}
  east  0     split {rx_word_valid rx_word_type rx_word_data sts_marker sts_held
                     sts_state sts_errors sts_rx_ready sts_tx_ready sts_tx_level
                     sts_speed sts_path ctl_sup_speed ctl_sup_width ctl_lane_id
                     ctl_speed ctl_path ctl_release ctl_advance core_rst_n
                     scan_clk core_clk}
  east  split 1     {tx_word_valid tx_word_data}
  north 0.08  0.30  {test_mode scan_en scan_in}
  north 0.36  0.58  {log_valid log_entry}
  south 0.25  0.75  {scan_out}
}

# Regions: each band holds the units of one direction in data-flow order,
# the receive path in the north band and the transmit path in the south
# band. The line between the bands follows their cell areas. The regions
# keep each unit in its band but let it spread within it, so other cells
# may enter them. lane_ctl and the clock and reset cells belong to none.
#
# The transmit band is cut in two: its west end holds tx_drive and the
# tx_clk side of tx_fifo, so that the tx_clk tree stays short, and the rest
# holds the storage and its core_clk side. Spread over the whole band, the
# tx_clk registers put the tx_drive flops at 190 ps (run L8).
set regions {
  rx_band {north all  {rx_capture os_aligner rx_fifo ts_parser deskew_fifo}}
  tx_edge {south west {tx_drive tx_fifo:read}}
  tx_band {south east {tx_fifo:write}}
}
set fifo_clocks {tx_fifo {core_clk tx_clk}}

# Global placement's target density, above the fullest band
set density_margin 0.015
if {[info exists ::env(LANE_DENSITY_MARGIN)]} {
  set density_margin $::env(LANE_DENSITY_MARGIN)
}

# Global routing adjustments per layer, LANE_GRT_ADJUSTMENTS for a trial.
# Of the sets measured against run L6's router markers (run L7), this one
# put its overflow where the router failed most often. M2 keeps 0.30,
# because the rails and pins already take a third of its tracks.
set grt_adjustments {M2 0.30 M3 0.25 M4 0.35 M5 0.25}
if {[info exists ::env(LANE_GRT_ADJUSTMENTS)]} {
  set grt_adjustments $::env(LANE_GRT_ADJUSTMENTS)
}

# Limits that the placed lane is checked against
set utilization_limits(min)    0.55
set utilization_limits(max)    0.75
set utilization_limits(region) 0.85

# Flops that keep their plain master: synchronizer stages and the reset
# synchronizers, which carry an asynchronous reset.
set scan_exempt_modules {sync_bit reset_sync}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# The platform's release of each group, as its config.mk names them
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc liberty_files {corner} {
  global lib_dir vt_flavors lib_groups
  set files {}
  foreach vt $vt_flavors {
    dict for {group release} $lib_groups {
      lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*] 0]
    }
  }
  return $files
}

proc read_libraries {corners} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner [string tolower $corner] $file
    }
  }
}

proc load_stage {odb corners} {
  global dont_use_cells platform_dir
  read_libraries $corners
  read_db $odb
  source $platform_dir/setRC.tcl
  set_dont_use [get_lib_cells $dont_use_cells]
}

proc unit_of {inst} {
  set module [$inst getModule]
  while {![$module isTop]} {
    set parent [[$module getModInst] getParent]
    if {[$parent isTop]} {
      return [lindex [split [$module getName] {$}] 0]
    }
    set module $parent
  }
  return ""
}

proc module_base {inst} {
  return [lindex [split [[$inst getModule] getName] {$}] 0]
}

# Cell area as placement will see it, with each flop at the size of the
# scan flop that replaces it
proc scan_area {inst} {
  global scan_exempt_modules
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && [module_base $inst] ni $scan_exempt_modules} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Line between the receive and transmit bands, in DBU on a row boundary,
# from the two bands' shares of the cell area
proc band_split {} {
  global regions row_height
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set band_of [dict create]
  foreach {name spec} $regions {
    lassign $spec band side units
    foreach unit $units {
      dict set band_of [lindex [split $unit :] 0] $band
    }
  }
  set area {north 0.0 south 0.0}
  foreach inst [$block getInsts] {
    set unit [unit_of $inst]
    if {[dict exists $band_of $unit]} {
      dict set area [dict get $band_of $unit] [expr {[dict get $area [dict get $band_of $unit]] + [scan_area $inst]}]
    }
  }
  set share [expr {[dict get $area north] / ([dict get $area north] + [dict get $area south])}]
  set core  [$block getCoreArea]
  set row   [expr {round($row_height * $dbu)}]
  return [expr {[$core yMax] - int(round($share * [$core dy] / $row)) * $row}]
}

proc stage_done {name} {
  global build
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set times $build/reports/stage_times.txt
  set lines {}
  if {[file exists $times]} {
    set file [open $times]
    set lines [lsearch -all -inline -not [split [string trim [read $file]] "\n"] "$name *"]
    close $file
  }
  lappend lines [format "%-14s %8.1f s" $name $seconds]
  set file [open $times w]
  puts $file [join $lines "\n"]
  close $file
  puts [format "stage %s: %.1f s" $name $seconds]
}

set ::stage_start [clock milliseconds]
file mkdir $build/reports

# Slew and capacitance repair with the constant inputs lifted. Func mode
# holds test_mode and scan_en by case analysis, and repair leaves a
# constant net as it is, so the storage's scan-enable pins and the clock
# muxes' select reached sign-off at up to 0.34 and 0.43 ns (runs L8 and
# S4). Shift mode times scan_en, and both nets toggle in test.
#
# The scan_clk feed to the clock muxes is a data net in func mode, so this
# repair buffers it after the scan_clock stage has set its delay (run L9).
# Kept out of the repair, it stayed unbuffered at 0.435 ns (trial L10).
proc repair_design_with_constants {} {
  set constants [get_ports {test_mode scan_en}]
  unset_case_analysis $constants
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 $constants
}
