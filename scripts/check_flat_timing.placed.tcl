# ============================================================================
# check_flat_timing.placed.tcl : netlist and estimated SPEF of a placed level
# ============================================================================

# Stands in for the hand-off netlist and SPEF of one level until the routed
# files exist, so that the flat checks can run on placed databases. The wire
# parasitics are estimated from placement, not extracted.
set ::env(NUM_CORES) 2
source flow/lane/setup.tcl

set level  $::env(CHECK_LEVEL)
set output $::env(CHECK_OUT)
file mkdir $output

read_libraries {SS}
if {$level eq "relay"} {
  read_liberty -corner ss $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner ss $::env(CHECK_LANE_VIEWS)/lane_ss.lib
}
read_db $::env(CHECK_ODB)
source $platform_dir/setRC.tcl

# Physical-only cells have no Liberty view and stay out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend physical $master
  }
}
puts "physical-only masters: $physical"

write_verilog -remove_cells $physical $output/$level.v
estimate_parasitics -placement -spef_file $output/$level.spef
