# -----------------------------------------------------------------------------
# route.tcl: detailed route on the global route's guides
# -----------------------------------------------------------------------------

source flow/corners.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/7_global_route.odb
set_propagated_clock [all_clocks]
set report $::env(FLOW_BUILD)/reports/8_route

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# A route that does not close within its iterations stops with its
# violations left. The routed flow's gate judges them.
detailed_route \
  -output_drc            $report.drc.rpt \
  -droute_end_iter       $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer  $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer     $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# The gate reads the report, so a clean route leaves an empty one
if {![file exists $report.drc.rpt]} {
  close [open $report.drc.rpt w]
}

set violations 0
set handle [open $report.drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $handle
puts "route: $violations router violations"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_wire_length -summary -detailed_route
save_stage 8_route
