# -----------------------------------------------------------------------------
# eco.tcl: hold delay cells on the routed database, rerouted in place
# -----------------------------------------------------------------------------

source flow/corners.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/8_route.odb
set_propagated_clock [all_clocks]
read_test_modes
set report $::env(FLOW_BUILD)/reports/9_eco
set block  [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted timing of the route
# -----------------------------------------------------------------------------
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

read_extracted $::env(FLOW_BUILD)/8_route.spef
report_slack 9_eco_before

# -----------------------------------------------------------------------------
# Failing hold endpoints
# -----------------------------------------------------------------------------
proc all_scenes {} {
  set scenes {}
  foreach mode $::timed_modes {
    lappend scenes {*}[mode_scenes $mode]
  }
  return $scenes
}

# Scan inputs count from the mean scan_clk arrival, which sign-off takes at
# each corner on its own and the flow over all of them at once, so their
# first flops keep a wider margin.
proc hold_misses {} {
  set pins {}
  foreach scene [all_scenes] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
      set pin [get_full_name [get_property $path endpoint]]
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  set_mode shift
  set scan_inputs [get_ports $::env(ECO_SCAN_INPUTS)]
  foreach scene [mode_scenes shift] {
    foreach path [find_timing_paths -from $scan_inputs -path_delay min -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::env(ECO_SCAN_INPUT_MARGIN)] {
      set pin [get_full_name [get_property $path endpoint]]
      dict set ::wide_margin $pin 1
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  set_mode func
  return $pins
}

proc hold_margin {pin} {
  if {[dict exists $::wide_margin $pin]} {
    return $::env(ECO_SCAN_INPUT_MARGIN)
  }
  return $::env(ECO_HOLD_MARGIN)
}
set ::wide_margin {}

# Worst slack at a pin over the scenes of every mode
proc pin_slack {pin side} {
  set worst ""
  foreach scene [all_scenes] {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return 1e6
  }
  return $worst
}

# -----------------------------------------------------------------------------
# Delay cells at the load pins
# -----------------------------------------------------------------------------
set new_cells {}
set touched   {}

# Unchanged cells stay where they are: only the delay cells are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
unset_dont_use [get_lib_cells */$::env(ECO_HOLD_CELL)]

# A delay cell takes its pin's load off the driver, which speeds up the other
# loads of that net, so the endpoints are looked at once more after the first round.
for {set round 1} {$round <= 2} {incr round} {
  set misses [hold_misses]
  puts "eco: round $round, [llength $misses] hold endpoints below $::env(ECO_HOLD_MARGIN) ps"
  foreach pin $misses {
    if {[get_pins -quiet $pin] eq ""} {
      puts "eco: $pin is a port and gets no delay cell"
      continue
    }
    set cells 0
    while {[pin_slack $pin min] < [hold_margin $pin] && $cells < $::env(ECO_HOLD_MAX_CELLS)} {
      set before [pin_slack $pin min]
      set net    [get_full_name [get_nets -of_objects [get_pins $pin]]]
      set cell [insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(ECO_HOLD_CELL)] 0] \
                  -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold_net]
      set name [get_full_name $cell]
      lappend new_cells $name
      lappend touched $net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      if {[pin_slack $pin max] < 0} {
        puts "eco: $pin setup slack [pin_slack $pin max] ps after $name; no further cell"
        break
      }
      puts [format "eco: %s before %s hold %.2f -> %.2f ps" $name $pin $before [pin_slack $pin min]]
      incr cells
    }
  }
}
set_dont_use [get_lib_cells */$::env(ECO_HOLD_CELL)]

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# -----------------------------------------------------------------------------
# Route of the touched nets
# -----------------------------------------------------------------------------
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The seam marker of the stacked credit tables is left as it is: the
# pin there lies 48 nm from the lower macro's M4 blockage, under the
# 72 nm that wide metal needs, so no wire on that pin can clear it.
detailed_route \
  -output_drc            $report.drc.rpt \
  -droute_end_iter       $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer  $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer     $::env(MAX_ROUTING_LAYER) \
  -verbose 1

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

# -----------------------------------------------------------------------------
# Views and timing after the change
# -----------------------------------------------------------------------------
save_stage 9_eco
read_extracted $::env(FLOW_BUILD)/9_eco.spef
report_slack 9_eco
puts "eco: [llength $new_cells] delay cells, [llength [hold_misses]] hold endpoints below\
      $::env(ECO_HOLD_MARGIN) ps, $violations router violations"
