# ============================================================================
# check_flat_timing.load.tcl : both levels linked flat in sta
# ============================================================================

# The lane settings set the thread count, which sta takes on its command
# line instead.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source flow/lane/setup.tcl

set corner [string tolower $::env(CHECK_CORNER)]
set mode   $::env(CHECK_MODE)
set level  $::env(CHECK_LEVEL)

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, which serves every corner.
define_corners $corner
foreach file [liberty_files $::env(CHECK_CORNER)] {
  read_liberty -corner $corner $file
}
read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib

read_verilog $::env(LANE_NETLIST)
if {$level eq "relay"} {
  read_verilog $::env(RELAY_NETLIST)
}
link_design $level

set lanes {}
if {$level eq "relay"} {
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == lane" *] {get_full_name $cell}]]
  if {[llength $lanes] != 8} {
    error "[llength $lanes] lane instances in the top netlist, not 8"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$level eq "relay"} {
  read_spef $::env(RELAY_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
} else {
  read_spef $::env(LANE_SPEF)
}

# Driver pins whose net has loads but no parasitics. Nets without loads
# (unconnected ports) are left out.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        error "unannotated driver $name is neither a pin nor a port"
      }
      set pin [sta::get_port_pin $port]
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $pins finish
    if {$loads} {
      lappend missing $name
    }
  }
  return $missing
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc constraints/${level}_${mode}.sdc

# Each lane copy takes the exceptions that its own constraints set on inner
# pins and cells: the crossing bounds. Those on the lane's ports are left
# out, because the top's constraints bound the same paths from its ports.
proc lane_exceptions {file} {
  set commands {}
  set command ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    append command $line "\n"
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    regexp {^\S+} $text name
    if {[string match *get_ports* $text]} continue
    if {$name in {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
        || ($name eq "set" && [regexp {\[get_(pins|cells|nets)\s} $text])} {
      lappend commands $text
    }
  }
  close $channel
  return $commands
}

set lane_exception_count 0
if {$level eq "relay"} {
  set exceptions [lane_exceptions constraints/lane_${mode}.sdc]
  foreach lane $lanes {
    current_instance $lane
    foreach command $exceptions {
      uplevel #0 $command
      incr lane_exception_count
    }
    current_instance
  }
}

# ----------------------------------------------------------------------------
# Fault under test
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
