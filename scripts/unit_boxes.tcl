read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $dbu}]
  }]
}

set file [open $::env(BOXES) w]
puts $file [join [concat die [microns [$block getDieArea]]] \t]

# INSTANCES
# Taps, fill and decaps are left out. A cell that drives a clock net is marked as part of a tree,
# since clock gates aside its name tells nothing of the unit it serves.
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set kind clock
      }
    }
  }
  dict set numbers [$inst getName] $index
  puts $file [join [concat inst $index [$inst getName] [$master getName] $kind \
    [microns [$inst getBBox]]] \t]
  incr index
}

# NETS
# Signal nets by name, with the driving instance first ("-" for a port) and then the loads.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} continue
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $numbers $name]} continue
    if {[$iterm isOutputSignal]} {
      set driver [dict get $numbers $name]
    } else {
      lappend loads [dict get $numbers $name]
    }
  }
  if {[llength $loads] > 0} {
    puts $file [join [list net [$net getName] $driver [join $loads ,]] \t]
  }
}
# KEEP-OUT AND PINS
foreach blockage [$block getBlockages] {
  puts $file [join [concat blockage [microns [$blockage getBBox]]] \t]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    puts $file [join [concat pin [$bterm getName] [microns [$bpin getBBox]]] \t]
  }
}
close $file
puts "instance boxes: $index instances in $::env(BOXES)"
