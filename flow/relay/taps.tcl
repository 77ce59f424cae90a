# ============================================================================
# taps.tcl : well taps and row end caps of relay
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
begin_stage taps 4_pdn

# The tap cell doubles as end cap. The halo matches the row cut of the macro
# stage, so the short rows beside macros are capped too.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

global_connect
end_stage 5_taps
