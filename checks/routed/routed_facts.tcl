# -----------------------------------------------------------------------------
# routed_facts.tcl: unrouted nets, supplies and macros of a DEF
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# -----------------------------------------------------------------------------
# Signal nets without wires
# -----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    puts "fact unrouted [$net getName]"
  }
}

# -----------------------------------------------------------------------------
# Supply pins off their nets
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "fact supply [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Macros: fixed, inside the core, on the grid, apart
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "fact macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "fact macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "fact macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "fact macro $name is oriented [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "fact macro [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "facts: [llength [$block getNets]] nets, [llength [$block getInsts]] instances, [llength $macros] macros"
