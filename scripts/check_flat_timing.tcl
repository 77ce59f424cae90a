# ============================================================================
# check_flat_timing.tcl : flat slack of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] check_flat_timing.load.tcl]

set result [open $::env(CHECK_RESULT) w]
proc record {key value} {
  global result
  puts $result [format "%-28s %s" $key $value]
}

record session "$level $mode $corner"
record clock_tree $::clock_tree_built
record lane_exceptions $lane_exception_count

set missing [unannotated_nets]
record parasitics_missing [llength $missing]
foreach name [lrange $missing 0 9] {
  record unannotated $name
}

# ----------------------------------------------------------------------------
# Slack of every path
# ----------------------------------------------------------------------------
# Setup stands for every late check (setup, recovery, gating and the
# crossing bounds), hold for every early one.
proc slack_summary {paths} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end $paths {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [llength $paths] $worst $total $failing]
}

# A search frees the path ends of the one before, so each is read at once.
foreach {check delay} {setup max hold min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    record ${check}_found 0
    continue
  }
  record ${check}_found  1
  record ${check}_wns_ps [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]]

  set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 0]
  lassign [slack_summary $failing] count - total
  record ${check}_tns_ps  [format %.1f $total]
  record ${check}_failing $count
}

# ----------------------------------------------------------------------------
# Paths between the levels
# ----------------------------------------------------------------------------
if {$level eq "relay"} {
  set top_launch  {}
  set lane_launch {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_lane\d+/} [get_full_name $pin]]} {
      lappend lane_launch $pin
    } else {
      lappend top_launch $pin
    }
  }
  set top_capture  {}
  set lane_capture {}
  foreach pin [all_registers -data_pins] {
    if {[regexp {^u_lane\d+/} [get_full_name $pin]]} {
      lappend lane_capture $pin
    } else {
      lappend top_capture $pin
    }
  }

  foreach {name from to} [list top_to_lane $top_launch $lane_capture lane_to_top $lane_launch $top_capture] {
    foreach {check delay} {hold min setup max} {
      set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1]
      lassign [slack_summary $paths] count worst total failing
      record ${name}_${check}_paths $count
      if {$count} {
        record ${name}_${check}_wns_ps  [format %.1f $worst]
        record ${name}_${check}_tns_ps  [format %.1f $total]
        record ${name}_${check}_failing $failing
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 1 \
  > $::env(CHECK_PATHS)
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance} -digits 1 \
  >> $::env(CHECK_PATHS)

record done 1
close $result
