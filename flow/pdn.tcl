# -----------------------------------------------------------------------------
# pdn.tcl: supply grid from M1 rails to the M8/M9 mesh
# -----------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(FLOW_BUILD)/2_pins.odb
source flow/pdn_grid.tcl

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
