# ============================================================================
# check_lane_views.tcl : lane pin slack, flat or on lane views
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The flat session links the lanes' netlists and SPEF, the view session
# the lane's Liberty views of the same corner. Both take the top's own netlist,
# SPEF and constraints.
set view $::env(CHECK_VIEW)

if {$view eq "flat"} {
  source [file join [file dirname [info script]] check_flat_timing.load.tcl]
} else {
  if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
  }
  source flow/lane/setup.tcl

  set corner [string tolower $::env(CHECK_CORNER)]
  set mode   $::env(CHECK_MODE)
  set level  relay

  define_corners $corner
  foreach file [liberty_files $::env(CHECK_CORNER)] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  # The lane's view for max analysis and its min view for min analysis,
  # as the top's stages read them
  set lane_view [file join $::env(CHECK_LANE_VIEWS) lane_${corner}.lib]
  set lane_min_view [file join $::env(CHECK_LANE_VIEWS) min lane_${corner}.lib]
  foreach file [list $lane_view $lane_min_view] {
    if {![file exists $file]} {
      error "no lane view $file"
    }
  }
  read_liberty -corner $corner -max $lane_view
  read_liberty -corner $corner -min $lane_min_view

  read_verilog $::env(RELAY_NETLIST)
  link_design relay
  read_spef $::env(RELAY_SPEF)

  set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
  read_sdc constraints/relay_${mode}.sdc

  set lanes [lsort [lmap cell [get_cells -filter "ref_name == lane" *] {get_full_name $cell}]]
  if {[llength $lanes] != 8} {
    error "[llength $lanes] lane instances in the top netlist, not 8"
  }

  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
  }
}

set result [open $::env(CHECK_RESULT) w]
proc record {key value} {
  global result
  puts $result [format "%-12s %s" $key $value]
}
record session "$view $mode $corner"

# ----------------------------------------------------------------------------
# Slack at each lane pin
# ----------------------------------------------------------------------------
# The slack of a pin is that of the worst path through it. Flat, a lane
# input's paths are those through its leaf loads inside the lane, and an
# output's those through its loads and ports outside. The clock and supply
# pins are left out, because a view folds the lane's own paths into them.
proc slack_of {objects property} {
  set worst ""
  foreach object $objects {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

set skipped_pins {core_clk rx_clk tx_clk scan_clk VDD VSS}
sta::worst_slack_cmd max

set count 0
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regsub {\[.*} $port ""] in $skipped_pins} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      error "lane pin $lane/$port has direction $direction"
    }

    if {$view eq "flat"} {
      set targets {}
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_top_level_port]} {
          if {$direction eq "output"} {
            lappend targets [get_ports [get_full_name $other]]
          }
          continue
        }
        if {![$other is_leaf] || ![$other is_load]} continue
        set inside [string match $lane/* [get_full_name $other]]
        if {($direction eq "input") == $inside} {
          lappend targets $other
        }
      }
      $connected finish
    } else {
      set targets [list $pin]
    }
    record pin "$lane/$port $direction [slack_of $targets slack_max] [slack_of $targets slack_min]"
    incr count
  }
}
record pins $count
record done 1
close $result
