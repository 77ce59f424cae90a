# ============================================================================
# pdn.tcl : M8/M9 power mesh with lane and SRAM macro grids
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage pdn 3_pins

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Via spacing
# pdngen's default via arrays above M5 break the deck's cut spacing (V6 at
# 34 nm, V8 too close for the GDS), so every connection above M5 is given a
# cut pitch.
set stack_cut_pitch {0.08 0.08}
set top_cut_pitch   {0.114 0.114}

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 straps down the rows, and the mesh on M8 and M9,
# whose straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# The lane's supply pins are its M5 straps. The mesh drops onto them through
# stacked vias wherever an M8 strap crosses.
define_pdn_grid -name lane -macro -cells lane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} \
  -grid_over_pg_pins
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch $stack_cut_pitch

# ----------------------------------------------------------------------------
# Log SRAMs
# ----------------------------------------------------------------------------
# The SRAM's rails run east-west on M4. M5 straps across them pick up every
# rail and rise to the mesh.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen

# Every macro supply pin must reach the mesh. Cells are checked once placed.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
end_stage 4_pdn
