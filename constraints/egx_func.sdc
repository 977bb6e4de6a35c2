# -----------------------------------------------------------------------------
# egx_func.sdc: functional mode constraints
# -----------------------------------------------------------------------------
set egx_mode        func
set egx_constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Mode straps
# -----------------------------------------------------------------------------
# Functional mode holds test_mode and scan_en low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clocks of the port registers
# -----------------------------------------------------------------------------
set fabric_clock   core_clk
set link_clock     link_clk
set register_clock reg_clk

source $egx_constraints/egx_clocks.tcl
source $egx_constraints/egx_ports.tcl
source $egx_constraints/egx_crossings.tcl
