# -----------------------------------------------------------------------------
# scan_swap.tcl: plain flops become scan flops
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan_rules.tcl

load_stage $::env(FLOW_BUILD)/3_pdn.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# The kit's masters differ in pins, so each flop is rebuilt under its own name
set swapped 0
foreach inst [scan_candidates] {
  set name   [$inst getName]
  set twin   [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set scan   [odb::dbInst_create $block $twin "${name}__scan"]
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect

set left_over 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![scan_skipped [$inst getName]]} {
    puts "scan: [$inst getName] ($master) has no scan twin and stays out of the chains"
    incr left_over
  }
}
puts "scan: $swapped flops swapped, $left_over left over"

save_stage 4_scan
