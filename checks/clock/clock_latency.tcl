# -----------------------------------------------------------------------------
# clock_latency.tcl: clock latency at the port registers of one corner
# -----------------------------------------------------------------------------

# Three corners run side by side
set_thread_count 4

# One corner a session, so that no latency mixes the delays of two corners
set corner $::env(CHECK_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose enable is held
# at 1, as test_mode holds the always-open gates in the functional mode. The
# gate's delay does not depend on the enable, so the strap is lifted here.
unset_case_analysis [get_ports test_mode]

# Parasitics
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
proc port_registers {pattern} {
  set cells {}
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  if {[llength $inputs] > 0} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $outputs] > 0} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Latency of the rising edge at each clock pin
# -----------------------------------------------------------------------------
foreach {clock pattern} $::env(CHECK_GROUPS) {
  set pins [port_registers $pattern]
  set edge [expr {[lindex [[get_clocks $clock] waveform] 0]}]
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set late ""
    foreach line [split $text "\n"] {
      if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
        break
      }
    }
    if {$late eq ""} {
      puts "latency $clock $corner [get_full_name $pin] none"
    } else {
      puts [format "latency %s %s %s %.3f" $clock $corner [get_full_name $pin] [expr {$late - $edge}]]
    }
  }
}
