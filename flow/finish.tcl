# -----------------------------------------------------------------------------
# finish.tcl: fill, supplies, final views and timing
# -----------------------------------------------------------------------------

source flow/corners.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/9_eco.odb
set_propagated_clock [all_clocks]
read_test_modes
set report $::env(FLOW_BUILD)/reports/final

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so the layout is
# written first.
save_stage final
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(FLOW_BUILD)/final.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so every scene reads one SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/final.spef
read_spef $::env(FLOW_BUILD)/final.spef

report_design_area
report_wire_length -summary -detailed_route
report_clocks final
report_slack final
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 > $report.hold.rpt
