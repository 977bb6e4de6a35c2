# -----------------------------------------------------------------------------
# scan_stitch.tcl: chains by location and the scan enable tree
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock domain of each scan flop, traced to its port through gates and muxes
# -----------------------------------------------------------------------------
proc net_roots {net} {
  global roots_of
  set key [$net getName]
  if {[info exists roots_of($key)]} {
    return $roots_of($key)
  }
  set roots_of($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $::env(SCAN_CLOCKS) [$bterm getName]] >= 0} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      continue
    }
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      # A clock gate passes only its clock
      if {[regexp {^ICG} $master] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend found {*}[net_roots [$input getNet]]
    }
  }
  set roots_of($key) [lsort -unique $found]
  return $roots_of($key)
}

proc first_stage {name} {
  foreach pattern $::env(SCAN_FIRST_STAGE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set flop_list $::env(FLOW_BUILD)/scan_flops.tsv
set handle [open $flop_list w]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set roots [net_roots [[$inst findITerm CLK] getNet]]
  if {[llength $roots] != 1} {
    error "scan: [$inst getName] is clocked from {$roots}, not one domain"
  }
  set box [$inst getBBox]
  puts $handle [format "%s %.3f %.3f %s %d" [$inst getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    $roots [first_stage [$inst getName]]]
}
close $handle

set ports_list $::env(FLOW_BUILD)/scan_ports.tsv
set handle [open $ports_list w]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $handle [format "%s %.3f %.3f" [$bterm getName] [um [$box xMin]] [um [$box yMin]]]
  }
}
close $handle

# -----------------------------------------------------------------------------
# Stitching and enable tree
# -----------------------------------------------------------------------------
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__qn"]
    $iterm connect $net
  }
  return $net
}

proc scan_head {port name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}__net"]
    [$block findBTerm $port] connect $net
  }
  [[$block findInst $name] findITerm SI] connect $net
}

proc scan_link {from to} {
  set block [ord::get_db_block]
  [[$block findInst $to] findITerm SI] connect [output_net [$block findInst $from]]
}

# The tail buffer keeps the port load off the last flop's functional net
# Synthesis ties each RTL scan output low, sometimes through a buffer. Once
# the port leaves that net, walk back and remove the tie and buffers that now
# drive nothing, or the netlist keeps a second driver named after the port.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_tail {name port index x y} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_driver $old
  }
  set net [odb::dbNet_create $block "scan_out_net_$index"]
  $bterm connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] \
    "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [output_net [$block findInst $name]]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
}

proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Leaf buffers, level 0, drive the enable pins near them; the levels above
# drive the spread nets of the trunk
proc enable_buffer {name x y input output} {
  set block [ord::get_db_block]
  set cell $::env(SCAN_BUFFER)
  if {![string match scan_enable_buffer_0_* $name]} {
    set cell $::env(SCAN_TRUNK_BUFFER)
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  if {$input eq "scan_en"} {
    set port [$block findBTerm scan_en]
    set in_net [$port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block scan_en_net]
      $port connect $in_net
    }
  } else {
    set in_net [find_or_create_net $input]
  }
  set out_net [find_or_create_net $output]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
}

proc enable_sink {name net} {
  set block [ord::get_db_block]
  [[$block findInst $name] findITerm SE] connect [$block findNet $net]
}

set stitch_script $::env(FLOW_BUILD)/scan_links.tcl
exec python3 flow/scan_chains.py $flop_list $ports_list \
  $::env(FLOW_BUILD)/scan_chains.txt > $stitch_script
source $stitch_script
global_connect

# Repair would take the enable tree apart and build one of its own
set_dont_touch [get_cells scan_enable_buffer_*]
