# -----------------------------------------------------------------------------
# egx_crossings.tcl: bounds on clock crossings and asynchronous inputs
# -----------------------------------------------------------------------------
# Every bound is 600 ps, under one period of the fastest clock, so a Gray
# pointer or a handshake level reaches its synchronizer before the next change
# can follow. The bounds ignore clock latency, so they hold the logic and wire
# between the two registers whatever the trees add. Hold is not checked on
# these paths because the two clocks have no fixed phase.

# -----------------------------------------------------------------------------
# core_clk and link_clk
# -----------------------------------------------------------------------------
if {$egx_mode ne "shift"} {
  # Transmit FIFO write pointers, receive FIFO read pointers, the core sides'
  # rejoin states and the plane enables reach the link domain through two-flop
  # synchronizers.
  set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

  # Receive FIFO write pointers, transmit FIFO read pointers and the link sides'
  # rejoin states reach the core domain through two-flop synchronizers.
  set_max_delay 600 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
}

# -----------------------------------------------------------------------------
# reg_clk and core_clk
# -----------------------------------------------------------------------------
if {$egx_mode ne "shift"} {
  # The register request level crosses through a synchronizer, and the address
  # and write data it qualifies stay stable while the request is high.
  set_max_delay 600 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

  # The acknowledge level crosses through a synchronizer, and the read data it
  # qualifies stay stable while the acknowledge is high.
  set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}

# -----------------------------------------------------------------------------
# Clock controllers in shift
# -----------------------------------------------------------------------------
if {$egx_mode eq "shift"} {
  # The controllers open the branch gates from the free port clocks while the
  # tester holds scan_clk low, so the enables settle between scan_clk pulses.
  set_max_delay 600 -ignore_clock_latency -from [get_clocks {core_clk link_clk}] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks {core_clk link_clk}] -to [get_clocks scan_clk]
}

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
if {$egx_mode eq "func"} {
  # Resets are asserted asynchronously at the reset synchronizers. The test
  # modes hold them released by case analysis.
  set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n rst_reg_n}]
  set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_reg_n}]
}

# The capture trigger enters both clock controllers through two-flop
# synchronizers.
set_max_delay 600 -ignore_clock_latency -from [get_ports occ_start]
set_false_path -hold -from [get_ports occ_start]
