# ============================================================================
# taps.tcl : lane well taps and row end caps
# ============================================================================

source flow/lane/setup.tcl

read_db $build/5_scan.odb

# A tap every 25 um on alternate rows keeps each cell within 30 um of one
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

global_connect

write_db $build/6_taps.odb
stage_done taps
