# ============================================================================
# check_flat_timing.tcl : lane 5 core clock made 300 ps late
# ============================================================================

# Every cell of lane 5's core clock mux is given 300 ps more than its own
# delay, as an undersized or misconnected clock root would. Lane 5 then
# captures late, so the paths from the top into it fail hold in both modes.
sta::worst_slack_cmd max
foreach cell [get_cells u_lane5/u_core_clock_mux/*] {
  foreach to [get_pins -of_objects $cell -filter "direction == output"] {
    foreach from [get_pins -of_objects $cell -filter "direction == input"] {
      set output [get_property $to arrival_max_rise]
      set input  [get_property $from arrival_max_rise]
      if {[string is double -strict $output] && [string is double -strict $input]
          && abs($output) < 1e6 && abs($input) < 1e6} {
        set_assigned_delay -cell -from $from -to $to [expr {$output - $input + 300}]
      }
    }
  }
}

# With ideal clocks the mux delay is not seen, so the same lateness is set
# as the clock latency of lane 5's registers.
if {!$::clock_tree_built} {
  set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
  set late {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match u_lane5/* [get_full_name $pin]]} {
      lappend late $pin
    }
  }
  set_clock_latency 300 $late
}
