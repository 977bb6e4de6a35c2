# -----------------------------------------------------------------------------
# check_handoff_sdc.tcl: hand-off SDC of one mode and corner in sta
# -----------------------------------------------------------------------------

# The kit's cell views put timing groups on output pins, which every read
# reports as message 1212. They concern the kit, not the hand-off views.
suppress_msg 1212

# Views
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design egx
read_spef $::env(CHECK_SPEF)

puts "check: constraints"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "Error: read_sdc: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Reference pins
# -----------------------------------------------------------------------------
# A budget whose reference pin sees no rising edge of its clock is dropped
# without a message, so every pair in the file is looked up here.
set handle [open $::env(CHECK_SDC)]
set text [read $handle]
close $handle
set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
set references {}
foreach {match clock name} [regexp -all -inline -- $pattern $text] {
  dict set references "$clock $name" [list $clock $name]
}

dict for {key entry} $references {
  lassign $entry clock name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "reference $clock $name missing"
    continue
  }
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set arrivals [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
    puts "reference $clock $name $late"
  } else {
    puts "reference $clock $name no_rising_edge"
  }
}

# -----------------------------------------------------------------------------
# Slack by path group
# -----------------------------------------------------------------------------
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups asynchronous {path delay} {gated clock}
foreach side {max min} {
  foreach group $groups {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 \
      -endpoint_path_count 1]
    foreach end $ends {
      puts [format "slack %s {%s} %.3f %s" $side $group [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  report_tns -$side -digits 3
}

# -----------------------------------------------------------------------------
# Unconstrained ports and endpoints
# -----------------------------------------------------------------------------
# check_setup warns in plain text, so its report is kept apart from the
# session's own warnings and passed on item by item.
set report [file rootname $::env(CHECK_LOG)].setup.rpt
check_setup -verbose > $report
set handle [open $report]
set kind ""
set listed {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
    puts "setup {$kind} $count"
  } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
    puts "setup_item {$kind} $item"
    dict lappend listed $kind $item
  } elseif {[string trim $line] ne ""} {
    puts "setup_line $line"
  }
}
close $handle

# The clock search of check_setup passes a test mux whose select is held,
# so registers behind one are listed with both of its clocks. Their timed
# arrivals must come from one clock.
set timed 0
if {[dict exists $listed "register/latch pins with multiple clocks"]} {
  foreach name [dict get $listed "register/latch pins with multiple clocks"] {
    if {[llength [get_property [get_pins $name] clocks]] > 1} {
      incr timed
    }
  }
}
puts "multiple_clocks_timed $timed"

puts "check: done"
