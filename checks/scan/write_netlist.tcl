# -----------------------------------------------------------------------------
# write_netlist.tcl: Verilog netlist from a placed or routed DEF
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# A net that kept a port's name after the port moved to another net would be
# written as that port, and its driver would short the port's own driver.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[regsub -all {[\[\]]} $name _]detached"
    incr renamed
  }
}
puts "netlist: $renamed nets renamed that carried a port's name without its pin"

write_verilog $::env(CHECK_NETLIST)
