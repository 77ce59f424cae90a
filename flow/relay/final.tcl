# ============================================================================
# final.tcl : fill, hand-off files and extracted timing of relay
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage final 16_resize

read_timing_views
set final_dir $build_dir/final
file mkdir $final_dir

# Filler
# Plain fillers only, of each Vt flavour, since a gap takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to the
# router's wires.
filler_placement $::env(RELAY_FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Hand-off
# The database and DEF are written before extraction, which drops the
# router's patches.
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    dict set physical_only $master 1
  }
}
write_db  $final_dir/relay.odb
write_def $final_dir/relay.def
write_verilog -remove_cells [dict keys $physical_only] $final_dir/relay.v

source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/relay.spef

# Timing on the extracted parasitics, read for each corner
set ::clock_tree_built 1
foreach corner {ss ff} {
  read_spef -corner $corner $final_dir/relay.spef
}
read_sdc $::env(RELAY_SDC)
report_clock_slack ss $build_dir/reports/14_final_ss.txt
report_clock_slack ff $build_dir/reports/14_final_ff.txt
report_clock_table $build_dir/reports/14_clocks.txt
sta::redirect_file_begin $build_dir/reports/14_final_paths.txt
report_checks -path_delay max -scenes ss -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes ff -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes ss -group_path_count 1 -fields {capacitance slew fanout}
sta::redirect_file_end
foreach corner {ss ff} {
  sta::redirect_file_begin $build_dir/reports/14_final_clocks_$corner.txt
  report_clock_latency -include_internal_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
  sta::redirect_file_end
}
check_antennas -report_file $build_dir/reports/14_antennas.txt

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each listed chain is traced in the final database from its scan_in port,
# through buffers only, from each flop's QN to the next SI and from the
# last QN to scan_out.
proc buffer_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set found [concat $found [buffer_loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set block [ord::get_db_block]
set file [open $build_dir/reports/scan_chains.txt]
set broken 0
set chains 0
set out [open $build_dir/reports/14_scan_chains.txt w]
foreach line [split [string trim [read $file]] "\n"] {
  set port [lindex $line 1]
  set names [lrange $line 4 end]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set fault ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set fault "$name is not in the database"
      break
    }
    set si [$inst findITerm SI]
    if {$si ni [buffer_loads $net]} {
      set fault "$name/SI is not reached from the chain before it"
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$fault eq "" && [$block findBTerm "scan_out\[$port\]"] ni [buffer_loads $net]} {
    set fault "scan_out\[$port\] is not reached from the last flop"
  }
  incr chains
  if {$fault ne ""} {
    incr broken
    puts $out "FAIL chain $port: $fault"
  } else {
    puts $out "PASS chain $port: [llength $names] flops"
  }
}
close $file
close $out
puts "final: $chains chains traced, $broken broken"

# ----------------------------------------------------------------------------
# Supply sources
# ----------------------------------------------------------------------------
# The chip's bump sites, as the IR-drop sources of the sign-off
# configuration (flow/relay/bumps.tcl)
source [file join [file dirname [info script]] bumps.tcl]
write_bump_sources $build_dir/reports/power_sources.toml $::env(RELAY_BUMP_PAD)
report_utilization $build_dir/reports/14_utilization.txt
report_design_area

# The hand-off database was written at the start of the stage, so its
# time is logged here rather than by end_stage
log_stage_time
