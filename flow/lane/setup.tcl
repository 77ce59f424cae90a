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

set pin_groups {
  west_north {phy_rx_data[0:63] rx_clk phy_rx_data[64:127] rx_rst_n}
  west_south {phy_tx_data[0:63] tx_clk phy_tx_data[64:127] tx_rst_n}
  east       {log_valid log_entry sts_marker sts_held sts_tx_level sts_rx_ready
              sts_tx_ready sts_state sts_speed sts_path sts_errors rx_word_valid
              rx_word_type rx_word_data core_clk core_rst_n ctl_speed ctl_path
              ctl_release ctl_advance ctl_sup_speed ctl_sup_width ctl_lane_id
              tx_word_valid tx_word_data}
  north      {test_mode scan_clk scan_en scan_in}
  south      {scan_out}
}

# Regions: each holds the named units, or one side of the receive buffer
# (write or read, by the clock of its registers). The transmit buffer sits
# whole beside tx_drive, so that the long route from the core-side pins
# to the PHY edge is taken on core_clk before its storage, not on the
# crossing after it.
set region_fill 0.58
set region_channel 2.16
set regions {
  rx_region   {north west {rx_capture os_aligner rx_fifo:write}}
  ts_region   {north east {ts_parser rx_fifo:read}}
  tx_region   {south west {tx_drive tx_fifo}}
  core_region {south east {deskew_fifo lane_ctl}}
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
