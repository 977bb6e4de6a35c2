# -----------------------------------------------------------------------------
# egx_ports.tcl: port drivers, loads and budgets
# -----------------------------------------------------------------------------
set fabric_inputs    [get_ports -filter "direction == input"  fab_*]
set fabric_outputs   [get_ports -filter "direction == output" fab_*]
set link_inputs      [get_ports -filter "direction == input"  lnk_*]
set link_outputs     [get_ports -filter "direction == output" lnk_*]
set register_inputs  [get_ports -filter "direction == input"  csr_*]
set register_outputs [get_ports -filter "direction == output" csr_*]
set control_inputs   [get_ports {rst_core_n rst_link_n rst_reg_n test_mode scan_en occ_start}]
set scan_inputs      [get_ports scan_in*]
set scan_outputs     [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# The switch abuts the south edge and drives it with small buffers. The
# register master and the tester reach the north edge from across the die.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fabric_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $link_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $register_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $control_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs

set_load 3  $fabric_outputs
set_load 3  $link_outputs
set_load 10 $register_outputs
set_load 10 $scan_outputs

# -----------------------------------------------------------------------------
# Budgets
# -----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the port registers once the tree
# is built, and from the ideal edge before.
source /opt/signoff/sdc.tcl

# Fabric streams
set_input_delay  {*}[at_mean_arrival $fabric_clock] -min 0   $fabric_inputs
set_input_delay  {*}[at_mean_arrival $fabric_clock] -max 260 $fabric_inputs
set_output_delay {*}[at_mean_arrival $fabric_clock] -min 0   $fabric_outputs
set_output_delay {*}[at_mean_arrival $fabric_clock] -max 270 $fabric_outputs

# Link planes
set_input_delay  {*}[at_mean_arrival $link_clock] -min 0   $link_inputs
set_input_delay  {*}[at_mean_arrival $link_clock] -max 250 $link_inputs
set_output_delay {*}[at_mean_arrival $link_clock] -min 0   $link_outputs
set_output_delay {*}[at_mean_arrival $link_clock] -max 270 $link_outputs

# Register port
set_input_delay  {*}[at_mean_arrival $register_clock] -min 0    $register_inputs
set_input_delay  {*}[at_mean_arrival $register_clock] -max 2750 $register_inputs
set_output_delay {*}[at_mean_arrival $register_clock] -min 0    $register_outputs
set_output_delay {*}[at_mean_arrival $register_clock] -max 2750 $register_outputs

# Scan ports
if {$egx_mode eq "shift"} {
  set_input_delay  {*}[at_mean_arrival scan_clk] -min 0    $scan_inputs
  set_input_delay  {*}[at_mean_arrival scan_clk] -max 2000 $scan_inputs
  set_output_delay {*}[at_mean_arrival scan_clk] -min 0    $scan_outputs
  set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $scan_outputs
} else {
  # Outside shift the scan muxes ignore scan_in, which the chip ties low.
  set_case_analysis 0 $scan_inputs

  # Chain outputs stay tied low until the flow stitches the chains, and only
  # then does a register of the kit start a path to them.
  set stitched 0
  foreach cell [get_fanin -to $scan_outputs -flat -only_cells -startpoints_only] {
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      set stitched 1
    }
  }

  # Outside shift a chain output only shows the state of its last flop and
  # nothing samples it, so it is bounded like an asynchronous output.
  if {$stitched} {
    set_max_delay 600 -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -to $scan_outputs
  }
}
