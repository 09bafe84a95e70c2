# PIN ACCESS OF EVERY CELL PIN
# The router's pin access step on the database as it stands, then for every signal pin of every
# standard cell its access points in the cell's own frame, the preferred one first.
read_db $::env(INPUT_ODB)
if {[info exists ::env(STRIP_WIRES)] && $::env(STRIP_WIRES)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access

proc point_text {point} {
  return "[[$point getLayer] getName]:[join [$point getPoint] ,]"
}

set file [open $::env(REPORT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set index [$inst getPinAccessIdx]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set preferred {}
    foreach point [$iterm getPrefAccessPoints] {
      lappend preferred [point_text $point]
    }
    puts $file "[$inst getName] [$mterm getName] [$master getName] [join [$inst getLocation] ,] [$inst getOrient] $index [join $preferred ";"]"
  }
}
close $file
