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
# Clock controllers
# -----------------------------------------------------------------------------
# The controllers' registers drive the branch gates' enables, and the gates
# sit right behind the test muxes. Balanced with the tree, the registers
# launch about 240 ps after the gates sample, so they leave the tree and are
# clocked from the net of their test mux's functional input. Their other
# inputs are asynchronous and their mux select is held by case analysis in
# every mode.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc controller_flop {name} {
  foreach pattern $::env(OCC_FLOPS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set controller_clocks {}
foreach inst [$block getInsts] {
  if {![controller_flop [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  # A falling-edge register takes its clock through an inverter, which moves instead
  set iterm [$inst findITerm CLK]
  set mux_input ""
  while {$mux_input eq ""} {
    foreach other [[$iterm getNet] getITerms] {
      if {[string match u_mux_*.u_mux [[$other getInst] getName]] && [[$other getMTerm] getName] eq "A1"} {
        set mux_input $other
      }
    }
    if {$mux_input ne ""} {
      break
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      error "cts: [$inst getName] shares its clock net with no test mux input"
    }
    set iterm [$driver findITerm A]
  }
  lappend controller_clocks [list $iterm $mux_input]
  $iterm disconnect
}
puts "cts: [llength $controller_clocks] clock controller registers taken off the tree"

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

foreach entry $controller_clocks {
  lassign $entry iterm mux_input
  $iterm connect [$mux_input getNet]
}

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

# -----------------------------------------------------------------------------
# scan_clk tree
# -----------------------------------------------------------------------------
# Placement buffered scan_clk as a plain signal. It is rebuilt from the test
# muxes' scan inputs: one buffer at the port and one at each mux.
proc scan_mux_pins {net parity} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_mux_*.u_mux [$inst getName]] && [[$iterm getMTerm] getName] eq "B1"} {
      if {$parity} {
        error "cts: scan_clk reaches [$inst getName] inverted"
      }
      lappend pins $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend ::scan_clk_cells $inst
      set output [[$inst findITerm Y] getNet]
      lappend pins {*}[scan_mux_pins $output [expr {$parity ^ [string match INV* $master]}]]
    } else {
      error "cts: scan_clk reaches [$inst getName] ($master)"
    }
  }
  return $pins
}

set scan_port [$block findBTerm scan_clk]
set scan_net  [$scan_port getNet]
set ::scan_clk_cells {}
set scan_pins [scan_mux_pins $scan_net 0]
foreach iterm $scan_pins {
  $iterm disconnect
  $iterm connect $scan_net
}
foreach inst $::scan_clk_cells {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "cts: [llength $::scan_clk_cells] placement buffers taken off scan_clk"

set port_box [[lindex [$scan_port getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [[$block getCoreArea] yMax]]
set scan_root [insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -net scan_clk \
  -location [list $port_x [expr {$port_y - 2.0}]] -buffer_name scan_clk_root -net_name scan_clk_root]

set scan_muxes {}
foreach iterm $scan_pins {
  set mux [[$iterm getInst] getName]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -load_pins [get_pins $mux/B1] \
    -location [list [expr {[um $x] - 2.0}] [um $y]] -buffer_name scan_clk_mux -net_name scan_clk_mux
  lappend scan_muxes [string range $mux 0 end-6]
}

# -----------------------------------------------------------------------------
# Test modes
# -----------------------------------------------------------------------------
read_test_modes
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# scan_clk balance between the domains
# -----------------------------------------------------------------------------
# In shift every domain runs on scan_clk through its own test mux, and the
# functional crossings between domains become paths of that one clock. Each
# domain's mean register arrival is brought to the latest one by delay
# buffers ahead of its mux's scan input.
proc scan_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\(scan_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no scan_clk arrival at $pin: $text"
  }
  return [expr {($early + $late) / 2}]
}

# Mean arrival at a sample of each domain's scan flops, less the arrival at its mux
set scene shift_slow
set handle [open $::env(FLOW_BUILD)/scan_flops.tsv]
set sample 0
foreach line [split [read $handle] "\n"] {
  if {[llength $line] < 4 || [string first "\\" $line] >= 0 || [incr sample] % $::env(SCAN_BALANCE_SAMPLE)} {
    continue
  }
  lappend domain_flops([lindex $line 3]) [lindex $line 0]
}
close $handle

set_mode shift
set tree_delay {}
foreach mux $scan_muxes {
  set domain [string map {u_mux_core core_clk u_mux_link link_clk u_mux_reg reg_clk} $mux]
  set total 0.0
  foreach flop $domain_flops($domain) {
    set total [expr {$total + [scan_arrival $flop/CLK $scene]}]
  }
  set mean [expr {$total / [llength $domain_flops($domain)]}]
  dict set tree_delay $mux [expr {$mean - [scan_arrival $mux.u_mux/B1 $scene]}]
  puts [format "cts: scan_clk at %s %.1f ps, mean at its registers %.1f ps" $mux \
    [scan_arrival $mux.u_mux/B1 $scene] $mean]
}

proc domain_arrival {mux} {
  return [expr {[scan_arrival $mux.u_mux/B1 shift_slow] + [dict get $::tree_delay $mux]}]
}

set latest [tcl::mathfunc::max {*}[lmap mux $scan_muxes {domain_arrival $mux}]]
foreach mux $scan_muxes {
  set added 0
  while {[domain_arrival $mux] < $latest - $::env(LATENCY_STEP) && $added < $::env(LATENCY_MAX_CELLS)} {
    lassign [[$block findInst $mux.u_mux] getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_LATENCY_BUFFER) -load_pins [get_pins $mux.u_mux/B1] \
      -location [list [expr {[um $x] - 3.0}] [um $y]] -buffer_name scan_clk_delay -net_name scan_clk_delay
    incr added
  }
  puts [format "cts: %d buffers put scan_clk at the %s registers at %.1f ps against %.1f ps" \
    $added $mux [domain_arrival $mux] $latest]
}
set_mode func

# Functional repair sees scan_clk as a plain net and would rebuild it
foreach inst [$block getInsts] {
  if {[string match scan_clk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/Y]]
  }
}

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
