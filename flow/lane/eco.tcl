# ============================================================================
# eco.tcl : lane ECO on the routed database
# ============================================================================
# The last slew, setup and hold misses of the routed lane, mended on its
# own extraction: drivers of nets over the slew limit grow one size a
# round, setup against the func budgets is repaired by sizing, and
# shift-mode hold is repaired with plain buffers against those budgets.
# Only new and resized cells move, only their nets are routed again, and
# the stage times both modes before and after.

source flow/lane/setup.tcl
source flow/lane/adopt.tcl
source flow/lane/func_budgets.tcl
source flow/common/eco.tcl
source flow/common/router.tcl

set eco_dir $build/eco
file mkdir $eco_dir
set eco_script [file normalize [info script]]
set session [expr {[info exists ::env(LANE_ECO_SESSION)] ? $::env(LANE_ECO_SESSION) : "stage"}]

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Extraction rewrites every net's wires in memory, after which the router
# met 616,131 violations (record L9), so it runs in a session of its own.
# Timing runs one mode and one corner a session, with the parasitics read
# before the constraints, as sign-off does; the port budgets count from
# the registers' mean clock arrival as the constraints are read. On L15's
# routed lane, the shift-mode hold of tx_word_data[10] at FF read +7.0 ps
# with SS and FF loaded and the constraints first, +0.9 ps with FF alone
# and the constraints first, -1.6 ps with both corners and the parasitics
# first, and -0.1 ps with FF alone and the parasitics first, which is
# sign-off's figure (record S8).
proc run_session {name args} {
  global eco_script build
  run_eco_session $eco_script LANE_ECO_SESSION $::env(NUM_CORES) $build/logs/eco_$name.log {*}$args
}

switch [lindex $session 0] {
  extract {
    lassign $session kind database spef
    load_stage $database {SS}
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
  }
  timing {
    # Rows: mode corner check wns_ps tns_ps failing, and the slew count
    lassign $session kind mode corner database spef rows_file
    load_stage $database [list $corner]
    # The parasitics come first, since the port budgets count from the
    # registers' mean clock arrival when the constraints are read
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "func" ? $sdc_func : "constraints/lane_shift.sdc"}]
    set rows {}
    foreach {check delay} {setup max hold min} {
      set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
      lappend rows [format "%-6s %-3s %-6s %10.1f %12.1f %8d" $mode $corner $check \
        [sta::time_sta_ui [sta::worst_slack_cmd $delay]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] $failing]
    }
    set over [llength [slew_violations [file rootname $rows_file]_slew.rpt]]
    lappend rows [format "%-6s %-3s %-6s %10s %12s %8d" $mode $corner slew - - $over]
    write_lines $rows_file $rows

    # Endpoints whose func setup cannot pay for a hold buffer
    if {$mode eq "func" && $corner eq "SS"} {
      set tight {}
      foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(LANE_ECO_HOLD_COST)] {
        lappend tight [get_full_name [get_property $path endpoint]]
      }
      write_lines [file rootname $rows_file]_tight.txt [expr {[llength $tight] ? [lsort -unique $tight] : [list none]}]
    }
    sta::redirect_file_begin [file rootname $rows_file]_paths.txt
    report_checks -path_delay min_max -group_path_count 5 -endpoint_path_count 1 -format end
    sta::redirect_file_end
    exit
  }
  report {
    # Before and after side by side, from the files that the stage wrote
    array set files {}
    foreach tag {before after} {
      foreach {mode corner} {func SS func FF shift SS shift FF} {
        lappend files($tag) $eco_dir/${tag}_${mode}_$corner.txt
      }
    }
    set lines [eco_report $files(before) $files(after) $eco_dir/changes.txt $eco_dir/steps.txt \
      $eco_dir/slew_log.txt]
    write_lines $build/reports/eco.txt $lines
    exit
  }
}

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
proc time_both_modes {tag database spef} {
  global eco_dir
  set rows {}
  foreach {mode corner} {func SS func FF shift SS shift FF} {
    set file $eco_dir/${tag}_${mode}_$corner.txt
    run_session ${tag}_${mode}_$corner timing $mode $corner $database $spef $file
    lappend rows {*}[read_lines $file]
  }
  return $rows
}

set input $build/14_detail_route.odb
set before_spef $eco_dir/before.spef
run_session extract_before extract $input $before_spef
step_done "extraction before"
set before_rows [time_both_modes before $input $before_spef]
step_done "timing before"

# The repair session: shift mode, whose hold misses these are, with the
# func budgets restated
load_stage $input {SS FF}
set block [ord::get_db_block]
read_spef $before_spef
set ::clock_tree_built 1
read_sdc constraints/lane_shift.sdc
restate_func_budgets $sdc_func eco
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  read_guides $build/13_shift_hold.guide
}
set original [cell_signatures]
global_route -start_incremental
step_done "repair session loaded"

# Slew: the drivers of nets over the limit less the margin grow a size a
# round. On L15 all ten pins over were loads of one BUFx2 with 15 of
# them, in the deskew storage's scan-enable fan-out.
set_max_transition [expr {320 - $::env(LANE_ECO_SLEW_MARGIN)}] [current_design]
set slew_log [repair_slew $eco_dir/slew_repair.rpt 3]
set slew_left [llength [slew_violations $eco_dir/slew_left.rpt]]
puts "eco: [llength [lsearch -all $slew_log {* -> *}]] drivers resized, $slew_left pins over the slew limit less the margin"
step_done "slew repair"

set before_cells [free_cells]

# Setup against the func budgets that the session restates, by sizing
# only, since buffer removal, pin swaps and cloning rewire routed nets.
# On L20 the route left -18.5 ps at SS from tx_word_data into tx_fifo's
# data_in and from ctl_release into lane_ctl, 18 endpoints that global
# routing had met by 0.7 ps.
repair_timing -setup -setup_margin $::env(LANE_ECO_SETUP_MARGIN) \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
step_done "setup repair"

# Hold in shift mode, plain buffers only, as in the shift_hold stage. The
# margin covers the router's changes and leaves sign-off a few ps. An
# endpoint whose func setup slack before the stage cannot pay for a hold
# buffer keeps its hold if that is met: on L20 a BUFx2 for the margin on
# tx_word_valid into tx_fifo's valid_in (+1.3 ps at FF) cost 34.6 ps of
# setup, to -21.4 ps at SS. The session cannot see that cost, since it
# reads setup on the restated budgets and the new nets without wires.
set kept 0
foreach pin [read_lines $eco_dir/before_func_SS_tight.txt] {
  if {$pin eq "none"} continue
  set slack [get_property [get_pins $pin] slack_min]
  if {$slack ne "" && $slack >= 0} {
    set_false_path -hold -to [get_pins $pin]
    incr kept
  }
}
puts "eco: $kept endpoints with little func setup slack left out of the hold repair"
set_dont_use [get_lib_cells {HB*xp67_ASAP7*}]
repair_timing -hold -hold_margin $::env(LANE_ECO_HOLD_MARGIN) \
  -setup_margin $::env(LANE_SHIFT_SETUP_MARGIN) -max_buffer_percent 2
set adopted [adopt_new_cells $before_cells]
puts "eco: $adopted hold buffers joined a region"
step_done "shift hold repair"

legalize_changed $original
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt
global_connect
set changed [changed_nets $original added resized]
set unrouted [unroute $changed]
check_guides $changed
puts "eco: [llength $changed] changed nets, $unrouted unrouted"
step_done "legalization"

set retries [route_changed $build/logs/eco.log $build/reports/eco_route_drc.rpt $::env(LANE_ROUTE_PASSES)]
set violations [router_violations $build/reports/eco_route_drc.rpt]
check_antennas -report_file $build/reports/eco_antenna.rpt
puts "eco: detailed route, $violations violations, $retries restarts"
write_db $build/15_eco.odb
step_done "detailed route"

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------
set after_spef $eco_dir/after.spef
run_session extract_after extract $build/15_eco.odb $after_spef
set after_rows [time_both_modes after $build/15_eco.odb $after_spef]
step_done "timing after"

write_lines $eco_dir/slew_log.txt [expr {[llength $slew_log] ? $slew_log : [list none]}]
write_eco_changes $eco_dir $added $resized [llength $changed] $unrouted $violations $retries
file delete $build/reports/eco.txt
run_session report report
if {![file exists $build/reports/eco.txt]} {
  error "eco: the report session wrote no $build/reports/eco.txt"
}
puts [join [read_lines $build/reports/eco.txt] "\n"]
stage_done eco
