# ============================================================================
# check_lane_views.tcl : lane 2 view missing its transmit checks
# ============================================================================

# The view session loses every check at lane 2's tx_word pins, as a view
# written without the core clock would. The flat session is left as built.
if {$view eq "liberty"} {
  set_false_path -to [get_pins u_lane2/tx_word_*]
}
