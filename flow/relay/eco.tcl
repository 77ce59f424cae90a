# ============================================================================
# eco.tcl : ECO of relay on its extracted parasitics
# ============================================================================
# The last slew and hold misses of the routed top, mended on its own
# extraction: electrical repair, setup repair by sizing, and hold repair in
# each mode. Only new and resized cells move, only their nets are routed
# again, and the stage times both modes before and after.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set eco_script [file normalize [info script]]
set eco_dir    $build_dir/eco
file mkdir $eco_dir
set session [expr {[info exists ::env(RELAY_ECO_SESSION)] ? $::env(RELAY_ECO_SESSION) : "stage"}]

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Extraction rewrites every net's wires in memory (record L9), so it runs
# in a session of its own, and the SDCs place their port budgets by a
# helper that handles one mode a session, so each mode is timed and
# repaired in a session of its own. The parasitics are read before the
# constraints, since the budgets count from the registers' mean clock
# arrival as the constraints are read (record S8). The stage's own session
# starts the others through RELAY_ECO_SESSION, which holds the session's
# kind and arguments:
#   extract DATABASE SPEF
#   timing MODE DATABASE SPEF ROWS        slack rows of one mode
#   repair MODE DATABASE SPEF OUTPUT      repair in one mode
proc run_session {name args} {
  global eco_script build_dir
  run_eco_session $eco_script RELAY_ECO_SESSION $::env(RELAY_THREADS) \
    $build_dir/logs/14_eco_$name.log {*}$args
}

proc mode_sdc {mode} {
  return [expr {$mode eq "func" ? $::env(RELAY_SDC) : $::env(RELAY_SHIFT_SDC)}]
}

proc load_extracted {database spef mode} {
  read_db $database
  read_timing_views
  set ::clock_tree_built 1
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_constraints "" [mode_sdc $mode]
}

# The lanes and SRAMs are hard macros with their own budgets at every input
# pin, so repair leaves the nets into those pins as they are. A net that a
# macro output drives alone is the top's to buffer: on R13 the one slew
# miss that the ECO left was u_lane0's log_entry[0], a long net to the log
# SRAM's first buffer (trial R13e, record S10).
proc protect_macro_nets {flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
          && [$iterm isInputSignal]} {
        $net setDoNotTouch $flag
      }
    }
  }
}

# A macro input pin over its own slew limit is the exception: its net is
# freed for repair. R14's ECO left three such pins over the lanes' 60 ps
# (u_lane4's scan_in[9] and [14] at 68.9 ps, u_lane5's tx_word_data[54] at
# 60.8 ps; record S10), since their nets were protected whole.
proc free_slew_macro_nets {report} {
  set block [ord::get_db_block]
  set freed 0
  foreach row [slew_violations $report] {
    set iterm [$block findITerm [lindex $row 0]]
    if {$iterm eq "NULL" || ![[$iterm getInst] isBlock] || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 0
    incr freed
  }
  puts "eco: freed $freed macro input nets over their slew limit"
}

# Nets of cells that the ECO added, resized, moved or rewired, where a
# macro that stays in place counts only its rewired pins. Counted whole, a
# lane with one input buffered gave every net on its 645 pins, the
# dangling status outputs among them, which have no guide (first ECO
# attempt of run R15, record S11).
proc changed_nets_of_macro_pins {original added_name resized_name} {
  upvar $added_name added $resized_name resized
  set rewired {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![$inst isBlock] || ![dict exists $original $name]} continue
    set was [dict get $original $name]
    set now [cell_signature $inst]
    if {$was eq $now || [lrange $was 0 end-1] ne [lrange $now 0 end-1]} continue
    set was_pins [lindex $was end]
    set now_pins [lindex $now end]
    foreach {pins other} [list $was_pins $now_pins $now_pins $was_pins] {
      dict for {pin net} $pins {
        if {![dict exists $other $pin] || [dict get $other $pin] ne $net} {
          dict set rewired $net 1
        }
      }
    }
    dict set original $name $now
  }
  return [lsort -unique [concat [changed_nets $original added resized] [dict keys $rewired]]]
}

proc load_guides {} {
  foreach {layer adjustment} $::env(RELAY_GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {![grt::have_routes]} {
    error "eco: the database holds no global route"
  }
}

switch [lindex $session 0] {
  extract {
    lassign $session kind database spef
    read_db $database
    read_timing_views
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
  }
  timing {
    # Rows: mode corner check wns_ps tns_ps failing, and the slew count
    lassign $session kind mode database spef rows_file
    load_extracted $database $spef $mode
    set rows {}
    foreach corner {ss ff} {
      foreach {check delay} {setup max hold min} {
        # A search frees the path ends of the one before, so each is read
        # at once. Without sorting, the first path is that of the first
        # path group, not the worst (R13e's table before the ECO gave +28.7
        # ps beside a failing endpoint; record S9).
        set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner \
          -group_path_count 1 -sort_by_slack] 0] slack]
        set tns 0.0
        set failing 0
        foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
                            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set tns [expr {$tns + [get_property $path_end slack]}]
          incr failing
        }
        lappend rows [format "%-6s %-3s %-6s %10.1f %12.1f %8d" $mode $corner $check \
          $worst $tns $failing]
      }
    }
    set over [llength [slew_violations [file rootname $rows_file]_slew.rpt]]
    lappend rows [format "%-6s %-3s %-6s %10s %12s %8d" $mode all slew - - $over]
    write_lines $rows_file $rows
    sta::redirect_file_begin [file rootname $rows_file]_paths.txt
    report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -corner ss -group_path_count 10 -endpoint_path_count 1 -format end
    sta::redirect_file_end
    exit
  }
  route {
    # Detailed routing of the changed nets. The router names a pin without
    # access in the session's log only as the session ends (run R12e,
    # record S8), so it routes in a session of its own, which writes its
    # database only once the route is done.
    lassign $session kind database output drc_report
    read_db $database
    detailed_route -output_drc $drc_report -droute_end_iter $::env(RELAY_DRT_END_ITERATION) \
      -verbose 1
    write_db $output
    exit
  }
  report {
    # Before and after side by side, from the files that the stage wrote
    array set files {}
    foreach tag {before after} {
      foreach mode {func shift} {
        lappend files($tag) $eco_dir/${tag}_$mode.txt
      }
    }
    set lines [eco_report $files(before) $files(after) $eco_dir/changes.txt $eco_dir/steps.txt]
    write_lines $build_dir/reports/14_eco.txt $lines
    exit
  }
  repair {
    # The SPEF from before the ECO stands for the nets that an earlier
    # session changed, and their new nets go without wires; the tables
    # after the ECO come from a new extraction. Estimating those nets over
    # the extracted rest crashes (EstimateParasitics::computeAverageCutResistance).
    lassign $session kind mode database spef output
    load_extracted $database $spef $mode
    if {$mode eq "func"} {
      set lines {}
      dict for {name signature} [cell_signatures] {
        lappend lines [list $name $signature]
      }
      write_lines $::eco_dir/original_cells.txt $lines
    }
    load_guides
    global_route -start_incremental
    protect_macro_nets 1
    set_repair_dont_use
    if {$mode eq "func"} {
      # Slew and capacitance, with the constant test inputs lifted, as in
      # the repair stage, and a margin off the limits
      set constants [get_ports {test_mode scan_en}]
      unset_case_analysis $constants
      free_slew_macro_nets $::eco_dir/repair_slew_$mode.rpt
      repair_design -slew_margin $::env(RELAY_ECO_SLEW_MARGIN) -cap_margin $::env(RELAY_ECO_SLEW_MARGIN)
      set_case_analysis 0 $constants
      # Buffer removal, pin swaps and cloning rewire routed nets that the
      # router must then take up whole, so sizing and buffering only
      repair_timing -setup -setup_margin $::env(RELAY_SETUP_MARGIN) -repair_tns 100 \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    }
    repair_timing -hold -hold_margin $::env(RELAY_ECO_HOLD_MARGIN) \
      -setup_margin $::env(RELAY_SETUP_MARGIN) -max_buffer_percent 2
    protect_macro_nets 0
    global_route -end_incremental -congestion_report_file $build_dir/reports/14_eco_congestion_$mode.rpt
    write_db $output
    exit
  }
}

# ============================================================================
# Stage session
# ============================================================================
begin_stage eco
proc time_both_modes {tag database spef} {
  global eco_dir
  set rows {}
  foreach mode {func shift} {
    run_session ${tag}_$mode timing $mode $database $spef $eco_dir/${tag}_$mode.txt
    lappend rows {*}[read_lines $eco_dir/${tag}_$mode.txt]
  }
  return $rows
}

set input $build_dir/13_detail_route.odb
set before_spef $eco_dir/before.spef
run_session extract_before extract $input $before_spef
step_done "extraction before"
set before_rows [time_both_modes before $input $before_spef]
step_done "timing before"

run_session repair_func repair func $input $before_spef $eco_dir/func.odb
step_done "func repair"
run_session repair_shift repair shift $eco_dir/func.odb $before_spef $eco_dir/shift.odb
step_done "shift repair"

# Legalization and routing of what both sessions changed
set original {}
foreach line [read_lines $eco_dir/original_cells.txt] {
  dict set original {*}$line
}
read_db $eco_dir/shift.odb
set block [ord::get_db_block]
read_timing_views
load_guides
global_route -start_incremental
legalize_changed $original
global_route -end_incremental -congestion_report_file $build_dir/reports/14_eco_congestion.rpt
global_connect
set changed [changed_nets_of_macro_pins $original added resized]
set unrouted [unroute $changed]
check_guides $changed
puts "eco: [llength $changed] changed nets, $unrouted unrouted"
step_done "legalization"

# On the routed top the router stopped with DRT-1231 at a pin of a net
# that the ECO had not changed (run R12e, record S8). Such a net loses its
# wires, so that the router takes it up as a new net, and the route starts
# again, at most three times.
proc access_point_nets {log} {
  set file [open $log]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set nets {}
  foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    # The log names the instance as the database does, brackets escaped
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin_name named in $log"
    }
    lappend nets [[[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet] getName]
  }
  return $nets
}

set drc_report $build_dir/reports/14_eco_route_drc.rpt
set retries 0
write_db $eco_dir/legal.odb
while 1 {
  file delete -force $eco_dir/routed.odb
  set route_log $build_dir/logs/14_eco_route_$retries.log
  if {![catch {run_session route_$retries route $eco_dir/legal.odb $eco_dir/routed.odb \
                 $drc_report} message]} break
  set nets [access_point_nets $route_log]
  if {[llength $nets] == 0} {
    error "eco: the route session stopped without DRT-1231: $message"
  }
  if {[incr retries] > 3} {
    error "eco: DRT-1231 after three restarts, on [join $nets {, }]"
  }
  check_guides $nets
  puts "eco: pins without access on [join $nets {, }], [unroute $nets] nets unrouted"
  write_db $eco_dir/legal.odb
}
if {![file exists $eco_dir/routed.odb]} {
  error "eco: the route session wrote no $eco_dir/routed.odb"
}
file copy -force $eco_dir/routed.odb $build_dir/14_eco.odb
set violations [router_violations $drc_report]
puts "eco: detailed route, $violations violations, $retries restarts"
step_done "detailed route"

set after_spef $eco_dir/after.spef
run_session extract_after extract $build_dir/14_eco.odb $after_spef
set after_rows [time_both_modes after $build_dir/14_eco.odb $after_spef]
step_done "timing after"

write_eco_changes $eco_dir $added $resized [llength $changed] $unrouted $violations $retries
file delete $build_dir/reports/14_eco.txt
run_session report report
if {![file exists $build_dir/reports/14_eco.txt]} {
  error "eco: the report session wrote no $build_dir/reports/14_eco.txt"
}
puts [join [read_lines $build_dir/reports/14_eco.txt] "\n"]
report_utilization $build_dir/reports/14_eco_utilization.txt

# The database is written before the timing sessions, which read it, so
# the stage's time is logged here rather than by end_stage.
log_stage_time
