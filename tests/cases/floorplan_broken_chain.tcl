# ============================================================================
# floorplan_broken_chain.tcl : a scan chain cut in the middle
# ============================================================================

set block [ord::get_db_block]

# The SI of one flop of chain 3 moves to a tie-low net
set chain_list [open build/lane/reports/scan_chains.txt]
set victim ""
foreach line [split [read $chain_list] "\n"] {
  if {[lindex $line 1] eq "3"} {
    set victim [lindex $line 100]
  }
}
close $chain_list
set inst [$block findInst $victim]
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] broken_chain_tie]
set low  [odb::dbNet_create $block broken_chain_low]
[$tie findITerm L] connect $low
$tie setLocation {*}[$inst getLocation]
$tie setPlacementStatus PLACED
[$inst findITerm SI] disconnect
[$inst findITerm SI] connect $low
