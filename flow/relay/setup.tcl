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

# SS and FF, each with the lane's own view at that corner. The SRAM has a
# typical view only, so the same file serves both corners.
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
    read_liberty -corner $corner $lane_views/lane_[string tolower $tag].lib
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

proc read_constraints {} {
  global platform_dir
  read_sdc $::env(RELAY_SDC)
  source $platform_dir/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the
  # power grid analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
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

proc end_stage {output} {
  global build_dir stage_name stage_start
  write_db $build_dir/$output.odb
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set log [open $build_dir/reports/runtime.txt a]
  puts $log [format "%-14s %8.1f s" $stage_name $seconds]
  close $log
  puts [format "stage %s: %.1f s" $stage_name $seconds]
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

# Standard cell area over the core left free by the macros.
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
    } else {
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
