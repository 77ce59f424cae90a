# ============================================================================
# func_budgets.tcl : the func budgets restated in a shift-mode session
# ============================================================================

# In a shift-mode session every functional path is timed on scan_clk with
# its 10 ns period, so the repair's setup margin does not see the func
# budgets. On run L14 (record S6) it put HB4xp67 delay cells on the
# receive buffer's entry-to-read paths and on tx_word_valid, which cost
# func setup 21.9 ps at SS.
# The func constraints' crossing bounds, which do not depend on a clock,
# are taken from that file as they stand (set_max_delay only: the hold
# checks of these paths are real in shift mode), and its core-side port
# budget is restated against scan_clk: an input that arrives 544.4 ps
# after the mean arrival in an 888.8 ps period arrives 10000 - 888.8 +
# 544.4 ps after it here. The repair's setup margin is then meant to keep
# each func budget. With these lines alone it still put three HB4xp67 on a
# read path, which kept +1.9 ps at global routing (record S7); the
# shift_hold stage's buffers-only rule settled that. scan_clk's setup
# uncertainty is 35 ps against core_clk's 25, so the restated budgets are
# 10 ps tighter than func mode's. Only the sessions of the shift_hold and
# eco stages read these lines; sign-off reads each mode's constraints as
# they are.
proc restate_func_budgets {sdc_func who} {
  set channel [open $sdc_func]
  set func_lines [split [read $channel] "\n"]
  close $channel
  set func_period ""
  set func_port_budget ""
  set crossing_lines 0
  foreach line $func_lines {
    regexp {^create_clock -name core_clk -period ([0-9.]+)} $line -> func_period
    regexp {^set_input_delay +\{\*\}\$core_side -max ([0-9.]+) \[get_ports \{tx_word_\* ctl_\*\}\]} $line -> func_port_budget
    if {[regexp {^set (rx|tx)_(synchronizers|entries|read_register) } $line]
        || [regexp {^set_max_delay .*-ignore_clock_latency .*\$(rx|tx)_} $line]} {
      eval $line
      incr crossing_lines
    }
  }
  if {$func_period eq "" || $func_port_budget eq "" || $crossing_lines != 10} {
    error "$who: $sdc_func gave period '$func_period', port budget '$func_port_budget' and $crossing_lines of the 10 crossing lines"
  }
  set shift_period [sta::time_sta_ui [[sta::find_clock scan_clk] period]]
  set port_budget [expr {$shift_period - $func_period + $func_port_budget}]
  puts [format "%s: func bounds restated, port budget %.1f ps of %.1f, %d crossing lines" \
    $who $port_budget $shift_period $crossing_lines]
  set shift_reference [at_mean_arrival scan_clk]
  set_input_delay  {*}$shift_reference -max $port_budget [get_ports {tx_word_* ctl_*}]
  set_output_delay {*}$shift_reference -max $port_budget [get_ports {rx_word_* sts_* log_*}]
}
