# -----------------------------------------------------------------------------
# egx_shift.sdc: scan shift mode constraints
# -----------------------------------------------------------------------------
set egx_mode        shift
set egx_constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Mode straps
# -----------------------------------------------------------------------------
# Shift mode holds test_mode and scan_en high, so every domain runs on scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the resets released through the shift: in test mode they
# pass the synchronizers' bypass straight to the registers' synchronous resets,
# whose functional inputs the scan muxes leave unused in shift.
set_case_analysis 1 [get_ports {rst_core_n rst_link_n rst_reg_n}]

# -----------------------------------------------------------------------------
# Clocks of the port registers
# -----------------------------------------------------------------------------
# Every port register shifts on scan_clk, so the functional budgets are taken
# against it to keep the port paths timed.
set fabric_clock   scan_clk
set link_clock     scan_clk
set register_clock scan_clk

source $egx_constraints/egx_clocks.tcl
source $egx_constraints/egx_ports.tcl
source $egx_constraints/egx_crossings.tcl
