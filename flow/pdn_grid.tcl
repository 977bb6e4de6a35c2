# -----------------------------------------------------------------------------
# pdn_grid.tcl: supply grid definitions from M1 rails to the M8/M9 mesh
# -----------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid setting} {
  lassign $::env($setting) layer width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# -----------------------------------------------------------------------------
# Core grid, whose M8/M9 mesh is the block's supply pins
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYERS)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
straps core PDN_M5
straps core PDN_M6
straps core PDN_M7
straps core PDN_M8
straps core PDN_M9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays between these pairs break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_CUT_M6_M7)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_M8_M9)

# -----------------------------------------------------------------------------
# Macros: M5 straps of their own cross their M4 rails
# -----------------------------------------------------------------------------
# At the core's 5.4 um pitch a register file, 8.4 um wide, met a single strap
# pair, and its rails drew their current through it (4.6 % static drop at the
# south-west register files), so the macros get a denser set of M5 straps.
set halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
set srams [lmap name $::env(MACRO_NAMES) { if {$name in $::env(REGFILE_NAMES)} continue; set name }]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams -halo $halo
straps srams PDN_MACRO_M5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Each register file draws about 14 mA at SS, and between the core's M7 straps,
# 10.8 um apart, that current crossed the M6 straps sideways. M7 straps over
# every register file take it straight up to the M8 mesh.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $::env(REGFILE_NAMES) -halo $halo
straps regfiles PDN_MACRO_M5
straps regfiles PDN_REGFILE_M7
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch $::env(PDN_CUT_M6_M7)
add_pdn_connect -grid regfiles -layers {M7 M8}
