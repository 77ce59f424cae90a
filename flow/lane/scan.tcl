# ============================================================================
# scan.tcl : swap the lane's flops for SDFH scan flops
# ============================================================================

source flow/lane/setup.tcl

read_db $build/4_pdn.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master  [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_group   16

# Flops to swap, by module
# Synthesis maps every flop to DFFHQN. SDFH has the same QN output, so the
# inverter that follows each flop stays as it is.
set by_module [dict create]
set exempt 0
set other  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[module_base $inst] in $scan_exempt_modules} {
      incr exempt
      continue
    }
    dict lappend by_module [$inst getModule] [list [$inst getName] $drive $vt]
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]
            && [module_base $inst] ni $scan_exempt_modules} {
    lappend other "[$inst getName] ($master)"
  }
}
if {[llength $other]} {
  error "scan: flops with no scan twin: [join [lrange $other 0 9] {, }]"
}

# Swap
# Chains are stitched later. Until then every SI is tied low, one tie cell
# to a few neighbouring flops of one module, and every SE is on scan_en.
set swapped 0
set ties    0
dict for {module flops} $by_module {
  set flops [lsort -index 0 $flops]
  for {set first 0} {$first < [llength $flops]} {incr first $tie_group} {
    set name   [lindex $flops $first 0]
    set prefix [expr {[string last / $name] >= 0 ? [string range $name 0 [string last / $name]] : ""}]
    set tie_net  [odb::dbNet_create $block "${prefix}scan_tie_${ties}_lo"]
    set tie_inst [odb::dbInst_create $block $tie_master "${prefix}scan_tie_${ties}" NULL 0 $module]
    [$tie_inst findITerm L] connect $tie_net
    set group [[$block findInst $name] getGroup]
    if {$group ne "NULL"} {
      $group addInst $tie_inst
    }
    incr ties

    foreach flop [lrange $flops $first [expr {$first + $tie_group - 1}]] {
      lassign $flop name drive vt
      set inst  [$block findInst $name]
      set group [$inst getGroup]
      set links {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend links [list [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]]
        }
      }
      odb::dbInst_destroy $inst

      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set scan   [odb::dbInst_create $block $master $name NULL 0 $module]
      foreach link $links {
        lassign $link pin net mod_net
        set iterm [$scan findITerm $pin]
        $iterm connect $net
        if {$mod_net ne "NULL"} {
          $iterm connect $mod_net
        }
      }
      [$scan findITerm SI] connect $tie_net
      [$scan findITerm SE] connect $scan_enable
      if {$group ne "NULL"} {
        $group addInst $scan
      }
      incr swapped
    }
  }
}

global_connect

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    incr flops
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
}
puts [format "scan: %d flops swapped to SDFH, %d tie cells, %d synchronizer flops kept, %d of %d sequential cells are SDFH" \
  $swapped $ties $exempt $scan_flops $flops]

write_db $build/5_scan.odb
stage_done scan
