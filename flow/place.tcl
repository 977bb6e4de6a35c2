# -----------------------------------------------------------------------------
# place.tcl: timing-driven placement, repair and legalization
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage $::env(FLOW_BUILD)/4_scan.odb
set block [ord::get_db_block]
file mkdir $::env(FLOW_BUILD)/reports

# Chains are stitched by the places of the global placement, so their wires
# do not pull at it
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# -----------------------------------------------------------------------------
# FIFO read registers
# -----------------------------------------------------------------------------
# A FIFO's read register and the gates at the register files' outputs belong in
# the channel between its two stacks, at the pins. Global placement draws some
# of them towards the consumer, behind a stack, where the read data crosses the
# macro above M4, so those are moved into the channel and held there while the
# rest is placed again.
set halo [dbu $::env(MACRO_HALO)]
set held {}
foreach unit {tx_fifo0 tx_fifo1 tx_fifo2 tx_fifo3 rx_fifo0 rx_fifo1 rx_fifo2 rx_fifo3} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_$unit.*" [$inst getName]]} {
      lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  set x0 [expr {max([lindex $macros 0 1], [lindex $macros 1 1]) + $halo}]
  set x1 [expr {min([lindex $macros 2 0], [lindex $macros 3 0]) - $halo}]

  set cells {}
  foreach entry $macros {
    foreach iterm [[lindex $entry 2] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock]} {
          continue
        }
        lappend cells $gate
        foreach output [$gate getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
              if {[[$next getMTerm] getName] eq "D"} {
                lappend cells [$next getInst]
              }
            }
          }
        }
      }
    }
  }

  foreach inst [lsort -unique $cells] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set inside [expr {min(max($x, $x0), $x1 - $width)}]
    if {$inside != $x} {
      $inst setLocation $inside $y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "place: [llength $held] FIFO read register cells moved into their channels"
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)
foreach inst $held {
  $inst setPlacementStatus PLACED
}

source flow/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every input that switches meets a buffer at its pin. The buffer command
# leaves out clock inputs, which the tree builder buffers, and inputs under case
# analysis, whose straps and scan inputs switch in the test modes and get their
# buffers by insertion here.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)
set clock_ports {core_clk link_clk reg_clk}
set inserted 0
foreach port [get_ports -filter "direction == input" *] {
  if {[get_name $port] in $clock_ports} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set bare {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend bare $pin
    }
  }
  if {[llength $bare]} {
    # Later repair sees a constant net behind it and would take it out
    set_dont_touch [insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $bare \
      -buffer_name port_buffer -net_name port_net]
    incr inserted
  }
}
puts "place: $inserted inputs under case analysis buffered"

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set report $::env(FLOW_BUILD)/reports/5_place
report_design_area
report_design_area > $report.area.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Setup slack by clock, from the failing endpoints of each
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set endpoints $report.$name.rpt
  report_checks -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $endpoints
  set worst ""
  set total 0.0
  set failing 0
  set handle [open $endpoints]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack state]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$state eq "VIOLATED"} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $handle
  puts [format "place: %-9s WNS %9s ps, TNS %10.1f ps, %d failing endpoints" $name $worst $total $failing]
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 > $report.hold.rpt

# Congestion from a global route estimate
global_route -allow_congestion -verbose -congestion_iterations 20 \
  -congestion_report_file $report.congestion.rpt

save_stage 5_place
