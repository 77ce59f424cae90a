# ============================================================================
# power_table.tcl : instance power of a placed top, for ir_estimate.tcl
# ============================================================================

# openroad -exit scripts/power_table.tcl, with in the environment:
#   DB          placed database
#   EXTRA_LIBS  Liberty of the macros at TT (the SRAM's and the lane's view)
#   SDC         constraints of the mode
#   OUT         table to write: instance, cell, internal, switching, leakage
#               and total power in W, tab-separated, as IR_POWER reads it
#
# Power is OpenSTA's at TT on placement parasitics, with the default input
# activity of 0.1, not the sign-off's workload: the table serves to compare
# grids on one database (record S18), not to predict the sign-off's drop.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_db $::env(DB)
foreach vt {R L SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach extra $::env(EXTRA_LIBS) {
  read_liberty $extra
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.1

set scene [sta::cmd_scene]
set out [open $::env(OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage watts
  set total [expr {$total + $watts}]
  puts $out "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$watts"
}
close $out
puts [format "power_table: %.3f mW in %s" [expr {$total * 1e3}] $::env(OUT)]
