# -----------------------------------------------------------------------------
# corners.tcl: slow and fast views, slack reports by clock
# -----------------------------------------------------------------------------

# Liberty is read per corner here, so the common views take none
set ::env(LIB_FILES) {}
source flow/common.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# -----------------------------------------------------------------------------
# Test modes
# -----------------------------------------------------------------------------
# Shift and capture are timed beside func once the tree is built, each at both
# corners, so that repair sees the scan paths, the crossings that scan_clk
# makes synchronous and the clock controllers' paths to the branch gates. The
# port budgets of a mode count from its own clock arrivals, so its scenes
# exist before its constraints are read.
set ::timed_modes {func}

proc read_test_modes {} {
  foreach mode $::env(TEST_MODES) {
    set_mode $mode
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    read_sdc -mode $mode $::env(MODE_SDC_DIR)/egx_$mode.sdc
    set_propagated_clock [all_clocks]
    lappend ::timed_modes $mode
  }
  set_mode func
}

proc mode_scenes {mode} {
  if {$mode eq "func"} {
    return $::env(CORNERS)
  }
  return [lmap corner $::env(CORNERS) {format %s_%s $mode $corner}]
}

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
# The delay cells are barred with the kit's weak sizes everywhere else, and
# are freed for hold repair alone, where one stands in for several buffers.
# They drive weakly, and one on a long wire to a macro pin breaks the slew
# limit, so slew is repaired after them, and hold once more.
proc repair_hold {} {
  foreach pass {1 2} {
    foreach cell $::env(HOLD_CELLS) {
      unset_dont_use [get_lib_cells */$cell]
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
    foreach cell $::env(HOLD_CELLS) {
      set_dont_use [get_lib_cells */$cell]
    }
    if {$pass == 1} {
      repair_design
    }
  }
}

# -----------------------------------------------------------------------------
# Slack by clock and corner
# -----------------------------------------------------------------------------
proc endpoint_slacks {file} {
  set slacks {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack]} {
      lappend slacks $slack
    }
  }
  close $handle
  return $slacks
}

proc report_slack {stage} {
  foreach mode $::timed_modes {
    set_mode $mode
    set report $::env(FLOW_BUILD)/reports/$stage
    if {$mode ne "func"} {
      append report .$mode
    }
    foreach corner $::env(CORNERS) scene [mode_scenes $mode] {
      report_mode_slack $stage $mode $report $corner $scene
    }
  }
  set_mode func
}

proc report_mode_slack {stage mode report corner scene} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach side {max min} check {setup hold} {
      set file $report.$name.$corner.$check.rpt
      report_checks -path_group $name -scenes $scene -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -format end > $file
      set slacks [endpoint_slacks $file]
      set worst  ""
      set total  0.0
      set failing 0
      foreach slack $slacks {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts [format "%s: %-7s %-8s %-4s %-5s worst %9s ps, total %10.1f ps, %5d failing of %d" \
        $stage $mode $name $corner $check $worst $total $failing [llength $slacks]]
    }
  }
}

proc report_clocks {stage} {
  set report $::env(FLOW_BUILD)/reports/$stage.clocks.rpt
  file delete $report
  foreach corner $::env(CORNERS) {
    report_clock_latency -corner $corner -digits 1 >> $report
    report_clock_skew -corner $corner -digits 1 >> $report
  }
  set handle [open $report]
  puts [read $handle]
  close $handle
}
