# -----------------------------------------------------------------------------
# common.tcl: kit views, libraries and timing setup
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# Views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Stage helpers
# -----------------------------------------------------------------------------
proc load_stage {odb} {
  read_db $odb
  set_mode func
  read_sdc $::env(SDC_FILE)
  timing_setup
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc timing_setup {} {
  source $::env(SET_RC_TCL)

  # The kit's values leave M8 and M9 without resistance, which stops drop analysis
  set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
  set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)

  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc save_stage {name} {
  write_db  $::env(FLOW_BUILD)/$name.odb
  write_def $::env(FLOW_BUILD)/$name.def
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
