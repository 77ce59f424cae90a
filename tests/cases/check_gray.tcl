# ============================================================================
# check_gray.tcl : one Gray pointer bit launched 400 ps late
# ============================================================================

# The register that launches bit 2 of lane 3's transmit write pointer gets
# a clock-to-output delay of 400 ps, as a flop left at minimum drive behind
# a long route would show. That bit alone slows, so its bus spreads.
set stage ""
foreach pin [get_pins u_lane3/u_tx_fifo/g_gray_sync*.u_write_gray_sync/first_stage*/D] {
  if {[string match {*g_gray_sync\[2\]*} [get_full_name $pin]]} {
    set stage $pin
  }
}
if {$stage eq ""} {
  error "no first stage for bit 2 of u_lane3/u_tx_fifo/write"
}
set path_end [lindex [find_timing_paths -to $stage -path_delay max] 0]
set launch [[[[$path_end path] start_path] pin] instance]
set clock_pin [sta::find_pin "[get_full_name $launch]/CLK"]
foreach output [get_pins -of_objects $launch -filter "direction == output"] {
  set_assigned_delay -cell -from $clock_pin -to $output 400
}
