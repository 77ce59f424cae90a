# ============================================================================
# hold_breakdown.tcl : top hold buffers by endpoint group
# ============================================================================
# Each chain of hold buffers (named hold* by repair_timing) is followed to
# the pins that it delays, and counted under the group of those pins.

set odb [expr {[info exists ::env(RELAY_ODB)] ? $::env(RELAY_ODB) : "build/relay/final/relay.odb"}]
if {![file exists $odb]} {
  puts "hold_breakdown: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [string match hold* [lindex [split [$inst getName] /] end]]
}

proc group_of {iterm} {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$inst isBlock]} {
    if {[string match scan_* $pin]} {
      return "lane scan pins"
    }
    if {[$master getName] eq "lane"} {
      return "lane data pins"
    }
    return "SRAM pins"
  }
  if {[$master isSequential]} {
    if {$pin eq "SI"} {
      return "scan inputs of top flops"
    }
    if {[string match u_fec_* $name]} {
      return "codec port flops"
    }
    return "other top flops"
  }
  return "logic"
}

# A chain that reaches several groups counts under the first of these
set priority {"lane data pins" "lane scan pins" "SRAM pins" "scan inputs of top flops"
              "codec port flops" "other top flops" "logic"}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  # only the first buffer of a chain is counted, with the chain's length
  set input [[$inst findITerm A] getNet]
  set fed_by_hold 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
      set fed_by_hold 1
    }
  }
  if {$fed_by_hold} continue
  set length 0
  set groups {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr length
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend groups [group_of $iterm]
      }
    }
  }
  set group "none"
  foreach candidate $::priority {
    if {$candidate in $groups} {
      set group $candidate
      break
    }
  }
  dict incr counts $group $length
  incr total $length
}

puts [format "hold_breakdown: %d hold buffers in %s" $total [file tail $odb]]
puts [format "%-28s %8s %7s" group buffers share]
foreach group [lsort [dict keys $counts]] {
  set count [dict get $counts $group]
  puts [format "%-28s %8d %6.1f%%" $group $count [expr {100.0 * $count / max(1, $total)}]]
}
