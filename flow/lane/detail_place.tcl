# ============================================================================
# detail_place.tcl : lane legalization and placed timing at SS
# ============================================================================

source flow/lane/setup.tcl

load_stage $build/8_repair.odb {SS}
read_sdc $sdc_func

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/9_detail_place.odb

# Timing
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -placement

set report [open $build/reports/placed_timing.txt w]
puts $report [format "%-12s %10s %12s %10s" group wns_ps tns_ps endpoints]
# The crossing bounds form the group "path delay"
foreach group {core_clk rx_clk tx_clk {path delay}} {
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group $group -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$path_end slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr failing
  }
  set line [format "%-12s %10.1f %12.1f %10d" [string map {" " _} $group] \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $failing]
  puts $line
  puts $report $line
}
puts $report ""

# Worst paths with their logic depth, of all and between registers only
set registers [all_registers -clock_pins]
set captures  [all_registers -data_pins]
foreach {group scope} {core_clk all rx_clk all tx_clk all core_clk internal rx_clk internal tx_clk internal} {
  set between [expr {$scope eq "internal" ? [list -from $registers -to $captures] : {}}]
  foreach path_end [find_timing_paths -path_group $group -path_delay max -group_path_count 5 \
                      -endpoint_path_count 1 {*}$between] {
    # Pins run from the endpoint back through the launching register to
    # the clock source: count the cell outputs ahead of the start
    set start  [[[$path_end path] start_path] pin]
    set levels 0
    foreach pin [[$path_end path] pins] {
      if {$pin eq $start} break
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        incr levels
      }
    }
    puts $report [format "%-10s %-8s slack %7.1f ps  levels %2d  %s -> %s" $group $scope \
      [sta::time_sta_ui [$path_end slack]] $levels [get_full_name $start] [get_full_name [$path_end pin]]]
  }
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
  > $build/reports/placed_paths.txt
report_design_area

stage_done detail_place
