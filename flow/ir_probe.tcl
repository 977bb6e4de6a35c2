# -----------------------------------------------------------------------------
# ir_probe.tcl: static drop of one supply net, grid optionally rebuilt
# -----------------------------------------------------------------------------

set_thread_count 1
read_db $::env(IR_PROBE_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Grid of the current settings on the sign-off layout's placement
if {$::env(IR_PROBE_REGRID)} {
  pdngen -ripup
  source flow/pdn_grid.tcl
  pdngen
}

# Sheet and cut resistances
foreach {layer ohms} $::env(IR_PROBE_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_PROBE_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power of the sign-off run, macros with the locked extra power
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set table [open $::env(IR_PROBE_POWER)]
gets $table
set powered 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![dict exists $by_name $name]} {
    error "ir_probe: no instance $name in the layout"
  }
  if {[dict exists $::env(IR_PROBE_MW) $cell]} {
    set total [expr {$total + 1e-3 * [dict get $::env(IR_PROBE_MW) $cell]}]
  }
  psm::set_inst_power [dict get $by_name $name] [sta::cmd_scene] $total
  incr powered
}
close $table
puts "ir_probe: $powered instances powered"

# The net is fed at its M9 pins alone. Every pin box becomes a strap, and one
# new pin holds the M9 boxes, because the solver feeds a net at all its pins.
set net   [$block findNet $::env(IR_PROBE_NET)]
set wire  [odb::dbSWire_create $net ROUTED]
set feeds {}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      if {[$layer getName] eq "M9"} {
        lappend feeds [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
}
if {![llength $feeds]} {
  error "ir_probe: no M9 pin on $::env(IR_PROBE_NET)"
}
set feed [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach box $feeds {
  odb::dbBox_create $feed {*}$box
}
$feed setPlacementStatus FIRM
puts "ir_probe: [llength $feeds] M9 feed shapes"

set out $::env(IR_PROBE_OUT)/$::env(IR_PROBE_NET)
analyze_power_grid -net $::env(IR_PROBE_NET) -voltage_file $out.voltage.csv \
  -enable_em -em_outfile $out.current.csv
