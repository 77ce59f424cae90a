# ============================================================================
# views.tcl : lane Liberty timing view of one mode at one corner
# ============================================================================
# The func view is the lane's view for the top's stages and its sign-off.
# flow/lane/merge_views.py adds the shift view's arcs to it for the top's
# ECO stage, which repairs shift hold at the lanes' pins.

source flow/lane/setup.tcl

# One corner a session: with several loaded, every view would carry the
# slow corner's clock-to-output. One mode a session too, since the port
# budgets count from the mean clock arrival as the constraints are read.
# The routed lane with its extracted parasitics, or for an early run of
# the top an earlier database with estimated ones
set corner $::env(LANE_CORNER)
set mode   $::env(LANE_VIEW_MODE)
if {$mode ni {func shift}} {
  error "views: LANE_VIEW_MODE is $mode, not func or shift"
}
set source [expr {[info exists ::env(LANE_VIEW_DB)] ? $::env(LANE_VIEW_DB) : "$build/final/lane.odb"}]
load_stage $source [list $corner]

# The clock ports get no driver, which the view would count into every arc
set ::lane_views 1
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_func : "constraints/lane_shift.sdc"}]
if {$source eq "$build/final/lane.odb"} {
  read_spef $build/final/lane.spef
} else {
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
  puts "views: $corner $mode view from $source with estimated parasitics, for early runs only"
}

set name lane_[string tolower $corner]
set output [expr {$mode eq "func" ? "$build/views/$name.lib" : "$build/views/modes/${name}_$mode.lib"}]
file mkdir [file dirname $output]
write_timing_model -library_name $name -cell_name lane $output

# Constraints with the lane's derates
# write_timing_model times the lane's paths without the constraints' timing
# derates, so each setup and hold value at an input leaves out the late
# derate on one side of the check and the early derate on the other. The
# top derates the lane's delay arcs but not its checks, and so reads the
# lanes' inputs better than flat timing does: hold at tx_word_data by about
# 16 ps at FF in shift mode. The required time at each data input's loads
# is taken with the derates and again without them, and each input's setup
# and hold values move by the difference, rising and falling data apart.
set clock_ports {core_clk rx_clk tx_clk scan_clk}
# The input pins on a lane port's net
proc port_loads {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}
# A Liberty values line, or its part after cut, with every number moved by shift
proc shift_values {line cut shift} {
  set head [string range $line 0 [expr {$cut - 1}]]
  set body [string range $line $cut end]
  set body [regsub -all -- {-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?} $body "\[format %.5f \[expr {&+$shift}\]\]"]
  return $head[subst -nobackslashes -novariables $body]
}
proc input_requirements {} {
  global clock_ports
  set found {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set loads [port_loads $name]
    foreach rf {rise fall} {
      set setup {}
      set hold {}
      foreach pin $loads {
        set slack   [get_property $pin slack_max_$rf]
        set arrival [get_property $pin arrival_max_$rf]
        if {[string is double -strict $slack] && [string is double -strict $arrival] && abs($slack) < 1e6} {
          lappend setup [expr {$arrival + $slack}]
        }
        set slack   [get_property $pin slack_min_$rf]
        set arrival [get_property $pin arrival_min_$rf]
        if {[string is double -strict $slack] && [string is double -strict $arrival] && abs($slack) < 1e6} {
          lappend hold [expr {$arrival - $slack}]
        }
      }
      if {[llength $setup]} {
        dict set found $name setup_$rf [tcl::mathfunc::min {*}$setup]
      }
      if {[llength $hold]} {
        dict set found $name hold_$rf [tcl::mathfunc::max {*}$hold]
      }
    }
  }
  return $found
}
set derated [input_requirements]
unset_timing_derate
set nominal [input_requirements]

# Drive delay at the data inputs
# The constraints put a BUFx2 beside each data input, and write_timing_model
# counts its delay into the input's setup and hold values, which the top
# then counts again through its own driver: on layout R27 about 5 ps of
# hold too little and 5 ps of setup too much at the lanes' tx_word_data.
# The delay from each port to its earliest load, without the derates, is
# added to the hold values and taken from the setup values.
proc drive_delays {} {
  global clock_ports
  set found {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set port_pin [sta::find_pin $name]
    set loads [port_loads $name]
    foreach rf {rise fall} {
      foreach min_max {min max} {
        set start [get_property $port_pin arrival_${min_max}_$rf]
        if {![string is double -strict $start] || abs($start) >= 1e6} continue
        set delays {}
        foreach pin $loads {
          set arrival [get_property $pin arrival_${min_max}_$rf]
          if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend delays [expr {$arrival - $start}]
          }
        }
        if {[llength $delays]} {
          dict set found $name ${min_max}_$rf [tcl::mathfunc::min {*}$delays]
        }
      }
    }
  }
  return $found
}
set drives [drive_delays]

# The shift of each check: later required times for hold, earlier for
# setup, and the drive delay each way
set shifts {}
dict for {name checks} $derated {
  dict for {check time} $checks {
    if {![dict exists $nominal $name $check]} {
      error "views: $name has a $check time with the derates and none without"
    }
    set base [dict get $nominal $name $check]
    lassign [split $check _] kind edge
    set shift [expr {$kind eq "hold" ? $time - $base : $base - $time}]
    if {$kind eq "hold" && [dict exists $drives $name min_$edge]} {
      set shift [expr {$shift + [dict get $drives $name min_$edge]}]
    } elseif {$kind eq "setup" && [dict exists $drives $name max_$edge]} {
      set shift [expr {$shift - [dict get $drives $name max_$edge]}]
    }
    dict set shifts $name $check $shift
  }
}

# Earliest clock-to-output
# write_timing_model fills each output's arcs from the latest path to it,
# and on R27 at FF the earliest arrival came 4.0 to 9.1 ps sooner, so the
# top's hold at the lanes' outputs read up to 9 ps better than flat
# timing. A second view, for the top's min (hold) analysis, moves each
# output's rise and fall delay tables by its earliest less its latest
# arrival without the derates, which the top applies to the arcs. An
# output with arcs from two clocks moves both by the same figure, the
# difference over all its paths.
set output_shifts {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set port_pin [sta::find_pin $name]
  foreach rf {rise fall} {
    set early [get_property $port_pin arrival_min_$rf]
    set late  [get_property $port_pin arrival_max_$rf]
    if {[string is double -strict $early] && [string is double -strict $late]
        && abs($early) < 1e6 && abs($late) < 1e6} {
      dict set output_shifts $name $rf [expr {$early - $late}]
    }
  }
}

# Input transition limit
# The view's input checks are single values, taken at the transition of the
# BUFx2 that the lane's constraints put beside each input, so the top must
# drive every data input near that. The limit makes the top's electrical
# repair do so (trial R8s); without it, slow top nets left the view up to
# 273 ps optimistic against flat timing (record S5).
set input_slew_limit 60
set channel [open $output]
set lines [split [read $channel] "\n"]
close $channel
set limited 0
set moved {}
set largest 0.0
set pin ""
set timing_pin ""
set check ""
set edge ""
set channel [open $output w]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set timing_pin $pin
    set check ""
  }
  if {[regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> kind]} {
    set check $kind
  } elseif {[regexp {^\s*timing_type : } $line]} {
    set check ""
  }
  regexp {^\s*(rise|fall)_constraint\(} $line -> edge
  if {$check ne "" && [regexp {^\s*values\(} $line] && [dict exists $shifts $timing_pin ${check}_$edge]} {
    if {![regexp {\);\s*$} $line]} {
      error "views: a values table of $timing_pin spans lines, which the derate step does not read"
    }
    set shift [dict get $shifts $timing_pin ${check}_$edge]
    set line [shift_values $line [expr {[string first "(" $line] + 1}] $shift]
    dict set moved $timing_pin 1
    set largest [expr {max($largest, abs($shift))}]
  }
  puts $channel $line
  if {[regexp {^(\s*)direction : (\w+);} $line -> indent direction]} {
    if {$direction eq "input" && $pin ne "" && $pin ni $clock_ports} {
      puts $channel "${indent}max_transition : $input_slew_limit;"
      incr limited
    }
    set pin ""
  }
}
close $channel

# The min view: the same view with its library renamed and every output's
# cell_rise and cell_fall tables moved by the output's shift
set channel [open $output]
set lines [split [read $channel] "\n"]
close $channel
set min_output [file join [file dirname $output] min [file tail $output]]
file mkdir [file dirname $min_output]
set channel [open $min_output w]
set pin ""
set table ""
set in_values 0
set min_tables 0
set largest_output 0.0
foreach line $lines {
  if {[regexp {^library\s*\(\s*(\S+?)\s*\)} $line -> library]} {
    set line [string map [list $library ${library}_min] $line]
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set table ""
  }
  if {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^\s*\w+\(} $line] && ![regexp {^\s*(values|index_\d)\(} $line]} {
    set table ""
  }
  if {$table ne "" && ($in_values || [regexp {^\s*values\(} $line])
      && [dict exists $output_shifts $pin $table]} {
    set shift [dict get $output_shifts $pin $table]
    set line [shift_values $line [expr {$in_values ? 0 : [string first "(" $line] + 1}] $shift]
    if {!$in_values} {
      incr min_tables
      set largest_output [expr {max($largest_output, abs($shift))}]
    }
    set in_values [expr {![regexp {\);\s*$} $line]}]
  }
  puts $channel $line
}
close $channel
if {$in_values} {
  error "views: a delay table of $pin does not end in the min view"
}
if {[dict size $output_shifts] && !$min_tables} {
  error "views: [dict size $output_shifts] outputs have arrival times and the min view moved no table"
}
puts [format "views: min view %s with %d output tables moved, at most %.1f ps" \
  $min_output $min_tables $largest_output]
puts "views: max_transition $input_slew_limit ps on $limited input pins"
puts [format "views: setup and hold values of %d inputs moved by the derates and drive delay, at most %.1f ps" \
  [dict size $moved] $largest]
if {[dict size $shifts] && ![dict size $moved]} {
  error "views: the derate step found times at [dict size $shifts] inputs and moved no value"
}

stage_done views_[string tolower $corner][expr {$mode eq "func" ? "" : "_$mode"}]
