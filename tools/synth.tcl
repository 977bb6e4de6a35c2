# -----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of egx at the slow corner
# -----------------------------------------------------------------------------
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# SS, 0.63 V, 100 C, as tools.mk lists them: the standard cells first, because
# the first library sets the units (ps, fF), and the macro views (in ns) last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# Flops are LVT DFFHQN only, because the flow swaps exactly those for SDFH scan
# flops after the floorplan. The reset synchronizers keep the one flop with an
# asynchronous clear (DFFASRHQNx1), which is never scanned. Latches and scan
# flops are left to the flow, and the platform's weak sizes stay out.
set_dont_use [list \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
  DFFHQx4_* DFFLQ* \
  DHL* DLL* SDF* \
  *x1p*_ASAP7* *xp*_ASAP7*]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# Registers keep their names and polarity so the sign-off RTL comparison and
# the equivalence checker can pair them one to one.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)
link_design $top

# Instantiated clock muxes and branch gates stay as written, also where an
# enable is constant in one mode.
set clock_cells [get_cells -hierarchical {*.u_cell *.u_mux *.u_select_inv}]
set_dont_touch $clock_cells

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                > $out/results.txt
report_cell_usage -flat       > $out/cells.txt
report_check_types -violators > $out/electrical.txt

# Threshold mix by cell suffix
array set count {L 0 R 0 SL 0 macro 0}
array set area  {L 0 R 0 SL 0 macro 0}
set flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match DFF* $master]} {
    incr flops
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    set vt macro
  }
  incr count($vt)
  set area($vt) [expr {$area($vt) + [get_property $cell area]}]
}
set standard [expr {$count(L) + $count(R) + $count(SL)}]
set logic_area [expr {$area(L) + $area(R) + $area(SL)}]

set summary [open $out/summary.txt w]
puts $summary [format "%-24s %10d" "standard cells" $standard]
puts $summary [format "%-24s %10d" "flip-flops" $flops]
puts $summary [format "%-24s %10d" "macros" $count(macro)]
puts $summary [format "%-24s %10.1f" "cell area (um2)" $logic_area]
puts $summary [format "%-24s %10.1f" "macro area (um2)" $area(macro)]
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts $summary [format "%-24s %10d %6.1f %%" "$name cells" $count($vt) [expr {100.0 * $count($vt) / $standard}]]
}
if {$count(SL) > 0.35 * $standard} {
  flow_warning "SLVT cells are over 35 % of the standard cells"
}

# Worst setup slack into the flops of each clock, and into the macros, which
# take two clocks in the FIFOs and count apart
set worst(macros) ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst($name) ""
  foreach pin [all_registers -clock $clock -data_pins] {
    set slack [get_property $pin slack_max]
    set group [expr {[get_property [$pin instance] is_macro] ? "macros" : $name}]
    if {$slack < 1e29 && ($worst($group) eq "" || $slack < $worst($group))} {
      set worst($group) $slack
    }
  }
}
foreach group [lsort [array names worst]] {
  if {$worst($group) ne ""} {
    puts $summary [format "%-24s %10.1f ps" "worst slack $group" $worst($group)]
  }
}
close $summary

# Worst paths by clock
file delete -force $out/paths.txt
foreach clock [all_clocks] {
  set ends [all_registers -clock $clock -data_pins]
  if {[llength $ends]} {
    report_checks -to $ends >> $out/paths.txt
  }
}
report_checks -to [all_outputs] >> $out/paths.txt

# Tracker wakeup loop
set loop_ends [get_cells {u_tracker.mask_q* u_tracker.count_q* u_tracker.ready_q*}]
report_checks -to $loop_ends -group_count 3 > $out/tracker_loop.txt

# Grant path from the popped flit to the tag match
set decoded [get_cells u_credit.cg_*]
report_checks -from [get_cells u_reorder*] -to $decoded             > $out/grant_path.txt
report_checks -from $decoded -to [get_cells u_tracker.grant_hit_q*] >> $out/grant_path.txt

report_estimate > $out/estimate.txt

write_netlist $out/$top.v
