# -----------------------------------------------------------------------------
# scan_rules.tcl: which flops become scan flops
# -----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same threshold voltage; QN stays QN
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_${vt}"
}

proc scan_skipped {name} {
  foreach pattern $::env(SCAN_SKIP) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_candidates {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne "" && ![scan_skipped [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
