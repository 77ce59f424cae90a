# ============================================================================
# cell_count.tcl : cells and area of a netlist by unit
# ============================================================================

# Inputs from the environment: NETLIST, TOP, and optionally EXTRA_LEFS and
# EXTRA_LIBS for macros and hardened blocks.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

foreach vt {L R SL} {
  dict for {group release} $lib_groups {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${release}.lib*] 0]
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  read_liberty $file
}
foreach file [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
  read_lef $file
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]}             { return macro }
  if {[string match TIE* $name]}     { return tie }
  if {[string match BUF* $name]}     { return buffer }
  if {[string match ICG* $name]}     { return gate }
  if {[$master isSequential]}        { return flop }
  return logic
}

# The unit is the instance under the top that holds the cell
proc unit_of {inst} {
  set module [$inst getModule]
  set unit "(top)"
  while {![$module isTop]} {
    set mod_inst [$module getModInst]
    set unit [lindex [split [$module getName] {$}] 0]
    set module [$mod_inst getParent]
  }
  return $unit
}

set kinds {logic flop gate buffer tie macro}
set table [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit   [unit_of $inst]
  set kind   [kind_of $master]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach key [list $unit total] {
    dict incr table $key,$kind
    dict incr table $key,cells
    dict set table $key,area [expr {([dict exists $table $key,area] ? [dict get $table $key,area] : 0.0) + $area}]
    dict set table $key,seen 1
  }
}

set units [lsort [lmap key [dict keys $table *,seen] {lindex [split $key ,] 0}]]
set units [concat [lsearch -all -inline -not $units total] total]
puts [format "%-14s %8s %8s %7s %6s %7s %5s %6s %10s" unit cells logic flops gates buffers ties macros area_um2]
foreach unit $units {
  set row [list $unit [dict get $table $unit,cells]]
  foreach kind $kinds {
    lappend row [expr {[dict exists $table $unit,$kind] ? [dict get $table $unit,$kind] : 0}]
  }
  lappend row [dict get $table $unit,area]
  puts [format "%-14s %8d %8d %7d %6d %7d %5d %6d %10.1f" {*}$row]
}
