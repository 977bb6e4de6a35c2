# -----------------------------------------------------------------------------
# egx_clocks.tcl: clocks, clock mux selects and derates
# -----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# core_clk and link_clk
# -----------------------------------------------------------------------------
# Both run in every mode. In shift they clock only the clock controllers, which
# sit on the free port clocks ahead of the test muxes.
create_clock -name core_clk -period 677.966 [get_ports core_clk]
create_clock -name link_clk -period 714.286 [get_ports link_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk link_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk link_clk}]

# The test mux select comes from a flop of the clock controller, which case
# analysis on test_mode and scan_en does not reach. Holding the mux pins gives
# the clock of each mode: the port clock in func and capture, scan_clk in shift.
set scan_selected [expr {$egx_mode eq "shift"}]
foreach mux {u_mux_core u_mux_link} {
  set_case_analysis $scan_selected [get_pins "$mux.u_mux/B2 $mux.u_select_inv/A"]
}

# -----------------------------------------------------------------------------
# reg_clk and scan_clk
# -----------------------------------------------------------------------------
if {$egx_mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold  8   [get_clocks scan_clk]
} else {
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
  set_clock_uncertainty -setup 150 [get_clocks reg_clk]
  set_clock_uncertainty -hold  8   [get_clocks reg_clk]
}

# -----------------------------------------------------------------------------
# Clock drivers
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk link_clk reg_clk scan_clk}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM and register file views exist at the typical corner only, so their
# own delays carry twice the margin of the cells.
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}
