# ============================================================================
# eco.tcl : shared steps of the ECO stages on a routed database
# ============================================================================

# Each cell's master, place and nets, to find what the ECO changed
proc cell_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] $pins]
}

proc cell_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set signatures [$inst getName] [cell_signature $inst]
  }
  return $signatures
}

# Nets on a cell that is new, changed or gone since the signatures were
# taken. The count of new cells by master and of resized cells goes to the
# named variables.
proc changed_nets {original {added_name ""} {resized_name ""}} {
  if {$added_name ne ""} {
    upvar $added_name added $resized_name resized
  }
  set added {}
  set resized 0
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [cell_signature $inst]
    if {[dict exists $original $name]} {
      set was [dict get $original $name]
      if {$was eq $now} continue
      if {[lindex $was 0] ne [lindex $now 0]} {
        incr resized
      }
      # A cell that kept its master and place changed only the nets of the
      # pins moved to another net, as a lane does when a buffer goes ahead
      # of one of its inputs; its other nets keep their wires
      if {[lrange $was 0 end-1] eq [lrange $now 0 end-1]} {
        set was_pins [lindex $was end]
        set now_pins [lindex $now end]
        foreach pin [lsort -unique [concat [dict keys $was_pins] [dict keys $now_pins]]] {
          set old_net [expr {[dict exists $was_pins $pin] ? [dict get $was_pins $pin] : ""}]
          set new_net [expr {[dict exists $now_pins $pin] ? [dict get $now_pins $pin] : ""}]
          if {$old_net ne $new_net} {
            foreach net [list $old_net $new_net] {
              if {$net ne ""} {
                dict set changed $net 1
              }
            }
          }
        }
        continue
      }
      foreach {pin net} [lindex $was end] {
        dict set changed $net 1
      }
    } else {
      dict incr added [lindex $now 0]
    }
    foreach {pin net} [lindex $now end] {
      dict set changed $net 1
    }
  }
  dict for {name signature} $original {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      foreach {pin net} [lindex $signature end] {
        dict set changed $net 1
      }
    }
  }
  return [dict keys $changed]
}

# Legalizes new and resized cells only: the rest are locked where they
# were routed and placed again afterwards.
proc legalize_changed {original} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original $name]
        && [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The router takes a net with wires as routed, so each changed net loses
# its wires and is routed again from its new guides.
proc unroute {net_names} {
  set count 0
  foreach name $net_names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Changed nets without a guide cannot be routed
proc check_guides {net_names} {
  set unguided {}
  foreach name $net_names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} {
    error "eco: no guides on [llength $unguided] changed nets, such as [lindex $unguided 0]"
  }
}

# Detailed routing of the unrouted nets. A moved pin on a net that keeps
# its wires can be left without an access point (DRT-1231), which stops
# the router: the nets named in the log then lose their wires as well and
# the route is run again. Returns the number of restarts.
proc route_changed {route_log drc_report passes} {
  set block [ord::get_db_block]
  set retries 0
  while 1 {
    set log_size [expr {[file exists $route_log] ? [file size $route_log] : 0}]
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $passes -verbose 1
    } message]
    set routed_log [utl::teeStringEnd]
    if {!$failed} break
    if {![string match *DRT-1231* $message] || [incr retries] > 3} {
      error "eco: detailed route stopped: $message"
    }
    # The pin is named in the router's messages, which are kept as they are
    # printed. On the top's trial (run R12e, record S8) the session's log
    # file received that line only after the session had ended, and the
    # lane's ECO (run L20), whose output goes through a pipe, stopped here
    # when only the log file was read.
    set file [open $route_log]
    seek $file $log_size
    set pin_names [regexp -all -inline {Pin (\S+) does not have access point} "$message\n$routed_log\n[read $file]"]
    close $file
    set nets {}
    foreach {match logged} $pin_names {
      # The log escapes the brackets of bus bits, which the database keeps
      # in the names of flattened instances (the lane) and drops elsewhere
      set net "NULL"
      foreach pin_name [list $logged [string map {\\ {}} $logged]] {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        } elseif {[$block findBTerm $pin_name] ne "NULL"} {
          set net [[$block findBTerm $pin_name] getNet]
        }
        if {$net ne "NULL"} break
      }
      if {$net eq "NULL"} {
        error "eco: DRT-1231 on $logged, which names no pin of the block"
      }
      lappend nets [$net getName]
    }
    if {[llength $nets] == 0} {
      error "eco: DRT-1231 without a pin named in the error or in $route_log"
    }
    puts "eco: pins without access on [join $nets {, }], [unroute $nets] nets unrouted"
  }
  return $retries
}

# Pins over the slew limit, from the timer's own report, as
# {pin slew_ps limit_ps} rows. A line of the table that does not read as
# one stops the stage.
proc slew_violations {file} {
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set rows {}
  set in_table 0
  foreach line $lines {
    if {[string match "-----*" $line]} {
      set in_table 1
      continue
    }
    if {!$in_table} continue
    if {[string trim $line] eq ""} {
      set in_table 0
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "eco: unread line in $file: $line"
    }
    lappend rows [list $pin $slew $limit]
  }
  return $rows
}

# The buffer or inverter of the same family and threshold voltage that is
# the given number of drive steps larger (smaller if negative), or "" past
# either end
set eco_drive_steps {
  BUF {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  INV {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc next_drive {master_name {step 1}} {
  global eco_drive_steps
  if {![regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_(\w+)$} $master_name -> cell family vt]} {
    return ""
  }
  set steps [dict get $eco_drive_steps $family]
  set at [lsearch -exact $steps $cell]
  set to [expr {$at + $step}]
  if {$at < 0 || $to < 0 || $to >= [llength $steps]} {
    return ""
  }
  return [lindex $steps $to]_ASAP7_75t_$vt
}

# Resizes the driver of every net with a pin over the slew limit, one
# step a round, until none is over or no driver can grow. Returns the
# rounds' log lines.
proc repair_slew {report_file rounds} {
  set log {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [slew_violations $report_file]
    if {[llength $violations] == 0} break
    set drivers [dict create]
    foreach row $violations {
      lassign $row pin_name slew limit
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco: pin $pin_name of the slew report not found"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        error "eco: $pin_name is over the slew limit on a port, which this repair does not size"
      }
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict lappend drivers [[$other getInst] getName] $pin_name
        }
      }
    }
    set grown 0
    dict for {inst_name pins} $drivers {
      set inst [[ord::get_db_block] findInst $inst_name]
      set master [[$inst getMaster] getName]
      set next [next_drive $master]
      if {$next eq ""} {
        lappend log "round $round: $inst_name ($master) cannot grow, [llength $pins] pins over"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $next]
      lappend log "round $round: $inst_name $master -> $next, [llength $pins] pins over"
      incr grown
    }
    if {$grown == 0} break
  }
  return $log
}

# ----------------------------------------------------------------------------
# Sessions and reports
# ----------------------------------------------------------------------------
# Starts the stage's script in a session of its own, which reads its kind
# and arguments from the environment variable named.
proc run_eco_session {script variable threads log args} {
  set ::env($variable) $args
  try {
    exec openroad -no_init -no_splash -threads $threads -exit -log $log $script \
      >@ stdout 2>@ stderr
  } finally {
    unset ::env($variable)
  }
}

proc write_lines {file lines} {
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
}

proc read_lines {file} {
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
    error "eco: $file is empty"
  }
  return $lines
}

# What the stage changed, and its steps' times, for the report session
proc write_eco_changes {eco_dir added resized changed unrouted violations retries} {
  global step_times
  write_lines $eco_dir/changes.txt [list [list added $added] [list resized $resized] \
    [list changed $changed] [list unrouted $unrouted] [list violations $violations] \
    [list retries $retries]]
  write_lines $eco_dir/steps.txt $step_times
}

# Before and after side by side, from the timing rows files (mode corner
# check wns_ps tns_ps failing), then the changes and the steps as the
# stage wrote them
proc eco_report {before_files after_files changes_file steps_file {slew_file ""}} {
  set before {}
  foreach file $before_files {
    lappend before {*}[read_lines $file]
  }
  set after {}
  foreach file $after_files {
    lappend after {*}[read_lines $file]
  }
  set lines [list [format "%-6s %-3s %-6s | %10s %12s %8s | %10s %12s %8s" \
    mode corner check wns_ps tns_ps failing wns_ps tns_ps failing]]
  foreach was $before now $after {
    if {[lrange $was 0 2] ne [lrange $now 0 2]} {
      error "eco: timing rows out of step: $was / $now"
    }
    lappend lines [format "%-6s %-3s %-6s | %10s %12s %8s | %10s %12s %8s" \
      {*}[lrange $was 0 2] {*}[lrange $was 3 5] {*}[lrange $now 3 5]]
  }
  set changes {}
  foreach line [read_lines $changes_file] {
    dict set changes {*}$line
  }
  set added [dict get $changes added]
  lappend lines ""
  if {$slew_file ne ""} {
    lappend lines "drivers resized for slew:"
    foreach line [read_lines $slew_file] {
      lappend lines "  $line"
    }
  }
  lappend lines "cells added: [tcl::mathop::+ 0 {*}[dict values $added]]"
  dict for {master count} $added {
    lappend lines [format "  %-28s %6d" $master $count]
  }
  lappend lines "cells resized: [dict get $changes resized]" \
    "changed nets: [dict get $changes changed], unrouted before the route: [dict get $changes unrouted]" \
    "router violations: [dict get $changes violations], restarts after DRT-1231: [dict get $changes retries]" \
    "" "steps:"
  foreach line [read_lines $steps_file] {
    lappend lines "  $line"
  }
  return $lines
}

# Each step's time since the one before, for the stage's report
set step_times {}
set step_start [clock milliseconds]
proc step_done {name} {
  global step_times step_start
  set seconds [expr {([clock milliseconds] - $step_start) / 1000.0}]
  lappend step_times [format "%-22s %8.1f s" $name $seconds]
  puts [format "eco: %s, %.1f s" $name $seconds]
  set step_start [clock milliseconds]
}
