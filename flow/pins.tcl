# -----------------------------------------------------------------------------
# pins.tcl: ports in the switch's pin order
# -----------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(FLOW_BUILD)/1_floorplan.odb
set block [ord::get_db_block]

# Ports and track patterns for the order script
set ports_file $::env(FLOW_BUILD)/ports.tsv
set handle [open $ports_file w]
foreach bterm [$block getBTerms] {
  puts $handle "[$bterm getName] [$bterm getIoType]"
}
close $handle

set tracks_file $::env(FLOW_BUILD)/tracks.tsv
set handle [open $tracks_file w]
foreach grid [$block getTrackGrids] {
  if {[$grid getNumGridPatternsX] > 0} {
    lassign [$grid getGridPatternX 0] origin count step
    puts $handle "[[$grid getTechLayer] getName] [um $origin] $count [um $step]"
  }
}
close $handle

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_box  "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set core_box "[um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# -----------------------------------------------------------------------------
# Port band
# -----------------------------------------------------------------------------
# Each group of south ports keeps its registers in a region of the band
# under its own stretch of pins, whatever their other loads pull at.
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_registers {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  if {[$bterm getIoType] eq "INPUT"} {
    # Loads on the port net, or behind one gate such as an enable mux
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        lappend found $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
              if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                lappend found $inst [$load getInst]
              }
            }
          }
        }
      }
    }
  } else {
    # Driver of the port, with the buffers and inverters in between
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lappend found $driver
      if {[is_flop $driver] || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $found] == 0 || ![is_flop [lindex $found end]]} {
      return {}
    }
  }
  return [lsort -unique $found]
}

set core_y0 [um [$core yMin]]
set band_top [expr {$core_y0 + $::env(PORT_BAND) - $::env(MACRO_HALO)}]
set band_cells 0
set unregistered {}

proc port_group {name x0 x1 ports} {
  global block core_y0 band_top band_cells unregistered
  set region [odb::dbRegion_create $block "port_band_$name"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $core_y0] [dbu $x1] [dbu $band_top]
  foreach port $ports {
    set registers [port_registers [$block findBTerm $port]]
    if {[llength $registers] == 0} {
      lappend unregistered $port
    }
    foreach inst $registers {
      if {[$inst getRegion] eq "NULL"} {
        $region addInst $inst
        incr band_cells
      }
    }
  }
}

# The test clock muxes and clock controllers stand by the clock pins
proc clock_entry {x0 x1} {
  global block band_top
  lassign $::env(CLOCK_ENTRY_SIZE) width height
  set middle [expr {($x0 + $x1) / 2}]
  set region [odb::dbRegion_create $block clock_entry]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [expr {$middle - $width / 2}]] [dbu $band_top] \
    [dbu [expr {$middle + $width / 2}]] [dbu [expr {$band_top + $height}]]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(CLOCK_ENTRY) {
      if {[string match $pattern [$inst getName]] && [$inst getRegion] eq "NULL"} {
        $region addInst $inst
        incr count
      }
    }
  }
  puts "pins: $count clock mux and controller cells by the clock pins"
}

set pin_script $::env(FLOW_BUILD)/pins.tcl
exec python3 flow/pin_order.py $ports_file $tracks_file $die_box $core_box \
  $::env(FLOW_BUILD)/pin_order.txt > $pin_script
source $pin_script

puts "pins: $band_cells port registers and pin gates in the port band, [llength $unregistered] ports without a register"
if {[llength $unregistered] > 0} {
  puts "pins: ports without a register next to the pin: [lrange $unregistered 0 19]"
}

save_stage 2_pins
