# -----------------------------------------------------------------------------
# picture.tcl: small layout picture of a stage's DEF
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_BUILD)/$::env(PICTURE_STAGE).def

# The supply mesh would cover the cells, so the session drops it before drawing
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Standard cells are drawn only at a fine resolution; make scales the picture down
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(FLOW_BUILD)/$::env(PICTURE_STAGE).full.png
