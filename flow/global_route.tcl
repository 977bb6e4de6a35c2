# -----------------------------------------------------------------------------
# global_route.tcl: global route, repair on routed wires, antennas
# -----------------------------------------------------------------------------

source flow/corners.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/6_cts.odb
set_propagated_clock [all_clocks]
read_test_modes
set_routing_layers -clock $::env(CTS_CLOCK_LAYERS)
set report $::env(FLOW_BUILD)/reports/7_global_route

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# No overflow is accepted, so a congested placement stops here.
global_route -congestion_report_file $report.congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair on routed wires
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_slack 7_global_route_before_repair

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion.rpt
check_placement

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit's LEF carries no antenna rules and the library no diode, so the
# check is kept for the record and nothing is repaired.
set antennas [check_antennas -report_file $report.antenna.rpt]
puts "global_route: $antennas antenna violations"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_wire_length -summary -global_route
report_clocks 7_global_route
report_slack 7_global_route

save_stage 7_global_route
