# -----------------------------------------------------------------------------
# handoff.tcl: abstract and timing view of one corner
# -----------------------------------------------------------------------------

# One corner a session, so the view holds that corner's delays alone
set corner $::env(HANDOFF_CORNER)
set ::env(LIB_FILES) $::env([string toupper $corner]_LIB_FILES)
source flow/common.tcl

read_db $::env(FLOW_BUILD)/final.odb
set out $::env(HANDOFF_DIR)

# A driving cell on a port would be counted into every arc of the model, so
# the constraints are read without them.
rename set_driving_cell ""
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
timing_setup
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_BUILD)/final.spef

write_timing_model -library_name egx_$corner -cell_name egx $out/egx_$corner.lib

# The abstract does not depend on the corner
if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_BUILD)/final.abstract.lef
}
