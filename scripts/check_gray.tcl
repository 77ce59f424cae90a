# ============================================================================
# check_gray.tcl : Gray pointer delay into each first stage
# ============================================================================

set ::env(CHECK_MODE)  func
set ::env(CHECK_LEVEL) relay
source [file join [file dirname [info script]] check_flat_timing.load.tcl]

set result [open $::env(CHECK_RESULT) w]
proc record {key value} {
  global result
  puts $result [format "%-8s %s" $key $value]
}
record session "$level $corner"

# Each bit of a pointer enters the first stage of its own sync_bit, named
# after the pointer in the buffer's generate loop.
set buses 0
foreach lane $lanes {
  foreach fifo {u_rx_fifo u_tx_fifo} {
    foreach pointer {write read} {
      set bus "$lane/$fifo/$pointer"
      set stages [get_pins -quiet $lane/$fifo/g_gray_sync*.u_${pointer}_gray_sync/first_stage*/D]
      if {![llength $stages]} {
        record bus "$bus 0"
        continue
      }
      incr buses
      record bus "$bus [llength $stages]"

      # Launch clock pin to first stage D, the data path alone, which is the
      # data arrival of the crossing bound set with -ignore_clock_latency.
      # Both edges are asked for and the slower is kept.
      foreach stage $stages {
        set name [get_full_name $stage]
        if {![regexp {g_gray_sync\[(\d+)\]} $name -> bit]} {
          error "no bit index in $name"
        }
        set delay ""
        set launch ""
        foreach path_end [find_timing_paths -to $stage -path_delay max -group_path_count 4 \
                            -endpoint_path_count 4] {
          if {![$path_end is_path_delay]} {
            error "$name is reached by a path without the crossing bound"
          }
          set data [sta::time_sta_ui [$path_end data_arrival_time]]
          if {$delay eq "" || $data > $delay} {
            set delay  $data
            set launch [get_full_name [[[[$path_end path] start_path] pin] instance]]
          }
        }
        if {$delay eq ""} {
          record bit "$bus $bit none"
        } else {
          record bit [format "%s %d %.1f %s" $bus $bit $delay $launch]
        }
      }
    }
  }
}
record buses $buses
record done 1
close $result
