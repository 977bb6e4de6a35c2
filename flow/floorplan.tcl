# -----------------------------------------------------------------------------
# floorplan.tcl: die, rows, macros, halos and taps
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan_rules.tcl

read_verilog $::env(NETLIST)
link_design egx
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Outline: fixed numbers from the settings, not derived from the netlist
# -----------------------------------------------------------------------------
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

lassign $::env(DIE_AREA)  die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
initialize_floorplan \
  -die_area  [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $::env(PLACE_SITE)

# Start utilization of this netlist in the fixed core, for the log. Scan flops
# are swapped in later, so their growth is counted now.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set scan_growth 0.0
set db [ord::get_db]
foreach inst [scan_candidates] {
  set master [$inst getMaster]
  set twin   [$db findMaster [scan_twin [$master getName]]]
  set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um, start utilization %.1f %%" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]
source $::env(MAKE_TRACKS)

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc set_macro_halo {name halo} {
  set inst [[ord::get_db_block] findInst $name]
  set size [dbu $halo]
  odb::dbBox_create $inst $size $size $size $size
}

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

set macro_list $::env(FLOW_BUILD)/macros.tsv
set handle [open $macro_list w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $handle [format "%s %s %.3f %.3f" [$inst getName] [$master getName] \
      [um [$master getWidth]] [um [$master getHeight]]]
  }
}
close $handle

set macro_script $::env(FLOW_BUILD)/macros.tcl
exec python3 flow/macro_place.py $macro_list $core_x0 $core_y0 $core_x1 $core_y1 > $macro_script
source $macro_script

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

report_design_area
save_stage 1_floorplan
