# -----------------------------------------------------------------------------
# func_eco.tcl: functional ECO patch on the routed database
# -----------------------------------------------------------------------------

source flow/corners.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/9_eco.odb
set_propagated_clock [all_clocks]
read_test_modes
set report $::env(FLOW_BUILD)/reports/10_func_eco
set db     [ord::get_db]
set block  [ord::get_db_block]

read_spef $::env(FLOW_BUILD)/9_eco.spef
report_slack 10_func_eco_before

# -----------------------------------------------------------------------------
# Placement before the patch
# -----------------------------------------------------------------------------
proc write_placement {file} {
  set handle [open $file w]
  foreach inst [$::block getInsts] {
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                          [$inst getPlacementStatus]] "\t"]
  }
  close $handle
}
write_placement $report.before.tsv

set old_insts [$block getInsts]
set old_nets  [$block getNets]

# -----------------------------------------------------------------------------
# Slew and load on every net, constant ones included
# -----------------------------------------------------------------------------
# Case analysis gives a constant net no slew, so repair under the modes never
# sees a weak driver on test_mode or scan_en. Both checks therefore run once
# with every case setting of the functional mode taken away.
set case_objects [concat [get_ports {test_mode scan_en scan_in*}] \
                    [get_pins {u_mux_core.u_mux/B2 u_mux_core.u_select_inv/A u_mux_link.u_mux/B2 u_mux_link.u_select_inv/A}]]

# Functional mode holds every one of them at 0
proc without_case {} {
  set_mode func
  unset_case_analysis $::case_objects
}

proc with_case {} {
  set_mode func
  set_case_analysis 0 $::case_objects
}

proc electrical_violators {tag} {
  without_case
  report_check_types -max_slew -max_capacitance -violators > $::report.$tag.electrical.rpt
  set nets {}
  set handle [open $::report.$tag.electrical.rpt]
  foreach line [split [read $handle] "\n"] {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] >= 4 && [string is double -strict [lindex $fields end-1]]} {
      set pin [get_pins -quiet [lindex $fields 0]]
      if {$pin ne ""} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  close $handle
  with_case
  return [lsort -unique $nets]
}

set violators [electrical_violators before]
puts "func_eco: [llength $violators] nets over the slew or load limit without case analysis"

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
set touched {}
set patch_cells {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
    lappend ::touched $net
  }
  lappend ::patch_cells $inst
}

# Nets that run between units do not pull a new cell towards them
set remote_nets {}
proc eco_remote {net} {
  dict set ::remote_nets $net 1
}

# A new scan flop goes on the chain right after the flop that feeds its SI
set chain_after {}
proc eco_chain_after {before name} {
  dict set ::chain_after $before $name
}

proc eco_pin {name pin net} {
  set iterm [[$::block findInst $name] findITerm $pin]
  lappend ::touched [[$iterm getNet] getName] $net
  $iterm disconnect
  $iterm connect [eco_net $net]
}

global_route -start_incremental
source $::env(FUNC_ECO_PATCH)
puts "func_eco: [llength $patch_cells] cells added, [llength [lsort -unique $touched]] nets touched"

# Chain list of the patched netlist, in the form the placement stage writes
set source [open $::env(FLOW_BUILD)/scan_chains.txt]
set target [open $::env(FLOW_BUILD)/10_func_eco.chains.txt w]
set chain_lines {}
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  lappend chain_lines $line
}
close $source
set inserted 0
set output {}
set header_index -1
set length 0
foreach line $chain_lines {
  if {[string match "# Scan chains of egx*" $line]} {
    set line "# Scan chains of egx after the functional ECO, written by flow/func_eco.tcl"
  }
  if {[regexp {^chain (\S+) (\S+) (\d+)$} $line -> index domain count]} {
    if {$header_index >= 0} {
      lset output $header_index [lreplace [lindex $output $header_index] 3 3 $length]
    }
    set header_index [llength $output]
    set length 0
    lappend output $line
    continue
  }
  lappend output $line
  if {[string match "  *" $line]} {
    incr length
    set flop [string trim $line]
    if {[dict exists $chain_after $flop]} {
      lappend output "  [dict get $chain_after $flop]"
      incr length
      incr inserted
    }
  }
}
if {$header_index >= 0} {
  lset output $header_index [lreplace [lindex $output $header_index] 3 3 $length]
}
puts $target [join $output "\n"]
close $target
if {$inserted != [dict size $chain_after]} {
  error "func_eco: $inserted of [dict size $chain_after] new scan flops found a place on a chain"
}

# Each new cell starts at the mean of the placed pins on its nets within its
# unit, twice over, so that cells fed only by new cells follow them.
proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $::remote_nets [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$owner getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2} {
  foreach inst $patch_cells {
    set centre [pin_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

# -----------------------------------------------------------------------------
# Repair on what the patch touched
# -----------------------------------------------------------------------------
# Every cell and net of 1.0 is held, except the nets that the patch touched
# and those over a limit above, so that repair can size and buffer only those.
# Only the cells locked here are released afterwards, so the macros and tap
# cells that 9_eco holds locked stay so.
set held {}
foreach inst $old_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set free_nets [lsort -unique [concat $touched $violators]]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_*]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $free_nets]

detailed_placement
estimate_parasitics -placement

# Slew and load first without case analysis, then timing in every mode
without_case
repair_design
with_case
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
foreach cell $::env(HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach cell $::env(HOLD_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}

detailed_placement
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# -----------------------------------------------------------------------------
# Route of the touched nets
# -----------------------------------------------------------------------------
# A net is rerouted when it reaches a cell that the patch or the repair added,
# or when its pins changed.
set old_names {}
foreach inst $old_insts {
  dict set old_names [$inst getName] 1
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} {
    lappend new_insts $inst
  }
}
set reroute $touched
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend reroute [$net getName]
    }
  }
}
set reroute [lsort -unique $reroute]
foreach name $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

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
# Views, placement and timing after the change
# -----------------------------------------------------------------------------
save_stage 10_func_eco
write_placement $report.after.tsv
set handle [open $report.cells.tsv w]
foreach inst $new_insts {
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] "\t"]
}
close $handle
set handle [open $report.nets.txt w]
puts $handle [join $reroute "\n"]
close $handle

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/10_func_eco.spef
read_spef $::env(FLOW_BUILD)/10_func_eco.spef
report_slack 10_func_eco
set remaining [electrical_violators after]
puts "func_eco: [llength $new_insts] cells added, [llength $reroute] nets rerouted, $violations router\
      violations, [llength $remaining] nets over the slew or load limit without case analysis"
