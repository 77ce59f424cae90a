# ============================================================================
# router.tcl : what the detailed router left
# ============================================================================

# Violations that the detailed router left: one "violation type:" entry
# each in its report, which it writes only when some are left.
proc router_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $file
  }
  return $violations
}
