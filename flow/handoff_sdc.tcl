# -----------------------------------------------------------------------------
# handoff_sdc.tcl: standalone SDC of one mode for the hand-off
# -----------------------------------------------------------------------------

# One mode a session, because the reference register of a port budget is
# measured over every scene that the session holds
set mode $::env(HANDOFF_MODE)
source flow/corners.tcl

read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(FLOW_BUILD)/final.spef

# -----------------------------------------------------------------------------
# Sign-off constraints on the final tree
# -----------------------------------------------------------------------------
# Sign-off picks each corner's own reference registers, but the one file
# serves both corners. With both views read, the register nearest the mean
# arrival at every corner is picked. The slow corner alone left the scan_clk
# register 1.9 ps early at the fast corner, where shift hold has little
# margin. The parasitics are read first, so the arrivals are extracted ones.
set ::clock_tree_built 1
read_sdc constraints/egx_$mode.sdc
set_propagated_clock [all_clocks]

# The straps on the u_mux_core and u_mux_link pins are kept as written. Their
# select comes from a clock controller flop that no port strap reaches, and
# the pins belong to named cells of the hand-off netlist, which a plain timer
# resolves without a warning.

# -----------------------------------------------------------------------------
# Straps that hold a clock gate open
# -----------------------------------------------------------------------------
# The kit's ICG view gives GCLK its rising edge only in the unconditional arc,
# and OpenSTA 3.1 turns that arc off when ENA is held at 1, so every register
# behind the gate loses its clock. A strap that reaches such an enable (func's
# test_mode) is moved to the pins where its constant leaves the enables'
# fanin. The enables are then unknown, and every other pin keeps its value.
set held {}
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
}

if {[llength $held] > 0} {
  set fanin {}
  foreach pin [get_fanin -to $held -flat -trace_arcs all] {
    dict set fanin [get_full_name $pin] $pin
  }

  # Strapped ports in the fanin, and the loads outside it with their values
  set ports {}
  set edge {}
  dict for {name pin} $fanin {
    if {[get_property $pin is_port]} {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend ports $pin
      }
      if {[get_property $pin direction] ne "input"} continue
    } elseif {[get_property $pin direction] ne "output"} continue
    foreach load [get_fanout -from $pin -pin_levels 1 -trace_arcs all] {
      set value [sta::pin_sim_logic_value $load]
      if {![dict exists $fanin [get_full_name $load]] && $value in {0 1}} {
        dict set edge [get_full_name $load] [list $load $value]
      }
    }
  }

  # Values beyond the enables' fanin, to compare after the move
  set before {}
  foreach pin [get_fanout -from $ports -flat -trace_arcs all] {
    if {![dict exists $fanin [get_full_name $pin]]} {
      dict set before [get_full_name $pin] [list $pin [sta::pin_sim_logic_value $pin]]
    }
  }

  unset_case_analysis $ports
  dict for {name entry} $edge {
    set_case_analysis [lindex $entry 1] [lindex $entry 0]
  }

  dict for {name entry} $before {
    lassign $entry pin value
    if {[sta::pin_sim_logic_value $pin] ne $value} {
      error "moving the straps changed $name from $value to [sta::pin_sim_logic_value $pin]"
    }
  }
  foreach pin $held {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      error "[get_full_name $pin] is still held by a constant"
    }
  }
  puts "handoff_sdc: $mode: [llength $held] gate enables freed, [llength $ports] port straps\
        moved to [dict size $edge] pins, [dict size $before] pins unchanged"
}

# -----------------------------------------------------------------------------
# Standalone SDC
# -----------------------------------------------------------------------------
# The writer puts its tool and library names ahead of current_design. They are
# replaced by the file's header and its units, about which a plain timer warns
# unless the first Liberty read, the kit's cells, is in ps and fF.
set out $::env(HANDOFF_DIR)/sdc/egx_$mode.sdc
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out.raw

set raw [open $out.raw]
set text [read $raw]
close $raw
file delete $out.raw
set start [string first "current_design" $text]
if {$start < 0} {
  error "write_sdc wrote no current_design for $mode"
}

# With two corners read, a driving cell is written with the slow library,
# which the fast corner lacks, and a macro derate once for each copy of the
# macro's view. The library is dropped, as in the sign-off constraints, and
# the second derate with it.
set lines {}
set seen {}
foreach line [split [string range $text $start end] "\n"] {
  regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend lines $line
}

set sdc [open $out w]
puts $sdc "# egx_$mode.sdc: generated by flow/handoff_sdc.tcl from the sign-off constraints and the final database"
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc [join $lines "\n"]
close $sdc
puts "handoff_sdc: wrote $out"
