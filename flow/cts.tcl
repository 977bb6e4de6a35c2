# -----------------------------------------------------------------------------
# cts.tcl: clock trees, repair after the tree, legalization
# -----------------------------------------------------------------------------

source flow/corners.tcl

load_stage $::env(FLOW_BUILD)/5_place.odb
set block [ord::get_db_block]
file mkdir $::env(FLOW_BUILD)/reports

# Trunk nets, which reach no register, run on M6 and M7 at M7's resistance
set_routing_layers -clock $::env(CTS_CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own that arrives well ahead
# of the flops, so their clock pins leave the net here and join a leaf of the
# register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# CTS_ARGS holds the tree builder's own bounds on skew and slew and keeps
# inverters out of the tree, which the leaf search below relies on.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  {*}$::env(CTS_ARGS)

# -----------------------------------------------------------------------------
# Macro clock pins back on the tree
# -----------------------------------------------------------------------------
# A macro clock pin loads as much as 50 flops, so each gets a buffer of its
# own beside the leaf buffer nearest to it, driven from the same net.
proc is_register {iterm} {
  return [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Nets below a net, through buffers, that drive registers
proc leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $iterm]} {
      set drives_register 1
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set db [ord::get_db]
set macro_buffer [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nearest leaf buffer, and the net that drives it
  set feed $net
  set best ""
  foreach leaf [leaf_nets $net] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![is_buffer $driver]} {
      continue
    }
    lassign [$driver getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set feed [[$driver findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
  set output [odb::dbNet_create $block "macro_clock_$index"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {$x - [dbu 2.0]}] $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: $index macro clock buffers"

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the port registers, which exists
# only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Register clock latency
# -----------------------------------------------------------------------------
# In shift every domain runs on scan_clk, and the register tree, far shorter
# than the core tree, would launch the register port's crossings and csr_ack
# well ahead of the core's registers and miss hold. Buffers at its root bring
# its mean arrival up to the core tree's, which the functional crossings do
# not see because they are bounded without clock latency.
set target [mean_clock_arrival core_clk slow]
set root [get_nets -of_objects [get_pins u_mux_reg.u_mux/Y]]
set added 0
while {[mean_clock_arrival reg_clk slow] < $target - $::env(LATENCY_STEP) && $added < $::env(LATENCY_MAX_CELLS)} {
  insert_buffer -buffer_cell $::env(CTS_LATENCY_BUFFER) -net [get_name $root] \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  incr added
}
puts [format "cts: %d buffers put reg_clk at %.1f ps against core_clk at %.1f ps" \
  $added [mean_clock_arrival reg_clk slow] $target]

report_clocks 6_cts_tree
report_slack 6_cts_tree

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_clocks 6_cts
report_slack 6_cts
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > $::env(FLOW_BUILD)/reports/6_cts.setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(FLOW_BUILD)/reports/6_cts.hold.rpt

save_stage 6_cts
