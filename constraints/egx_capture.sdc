# -----------------------------------------------------------------------------
# egx_capture.sdc: at-speed capture mode constraints
# -----------------------------------------------------------------------------
set egx_mode        capture
set egx_constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Mode straps
# -----------------------------------------------------------------------------
# Capture mode holds test_mode high and scan_en low, so each clock
# controller passes its two functional pulses through the branch gates.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester sets the resets only while the clocks are stopped and holds them
# released through the two capture pulses, so in test mode, where they pass
# the synchronizers' bypass straight to the registers, they are static.
set_case_analysis 1 [get_ports {rst_core_n rst_link_n rst_reg_n}]

# -----------------------------------------------------------------------------
# Clocks of the port registers
# -----------------------------------------------------------------------------
set fabric_clock   core_clk
set link_clock     link_clk
set register_clock reg_clk

source $egx_constraints/egx_clocks.tcl
source $egx_constraints/egx_ports.tcl
source $egx_constraints/egx_crossings.tcl
