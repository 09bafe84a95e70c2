read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARES OF THE FIRST CLUSTER
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {![regexp {^(spare_[A-Za-z0-9]+_[0-9]+_)} [lindex [lsort $names] 0] -> prefix]} {
  error "no spares in $::env(INPUT_ODB)"
}
set spares {}
foreach function {nand20 inv0 buf0} {
  set inst [$block findInst $prefix$function]
  if {$inst eq "NULL"} {
    error "no $prefix$function in $::env(INPUT_ODB)"
  }
  lappend spares $inst
}
lassign $spares input_spare output_spare moved_spare

# Nearest cells outside the spares, by lower-left corner, for a real net and a real load.
lassign [$input_spare getLocation] spare_x spare_y
set neighbours {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || [regexp {^(TIE|TAP|FILL|DECAP)} $master_name] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  lappend neighbours [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] [$inst getName] $inst]
}
set signal_net "NULL"
set load "NULL"
foreach entry [lsort -integer -index 0 [lsort -index 1 $neighbours]] {
  set inst [lindex $entry 2]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {$signal_net eq "NULL" && [$iterm isOutputSignal]} {
      set signal_net $net
    }
    if {$load eq "NULL" && [$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$signal_net ne "NULL" && $load ne "NULL"} break
}
if {$signal_net eq "NULL" || $load eq "NULL"} {
  error "no signal net or load near [$input_spare getName]"
}

# Spare gates are dont-touch, which stops any change to their pins.
foreach inst $spares {
  $inst setDoNotTouch 0
}

# INPUT ON A SIGNAL NET
set pin [$input_spare findITerm A]
$pin disconnect
$pin connect $signal_net
puts "[$input_spare getName]/A moved from its tie to [$signal_net getName]"

# OUTPUT ON A LOAD
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
$load disconnect
set net [odb::dbNet_create $block [$output_spare getName]_load]
[$output_spare findITerm Y] connect $net
$load connect $net
puts "[$output_spare getName]/Y drives $load_name on [$net getName]"

# MOVED SPARE
# A LOCKED instance refuses a new origin, so the lock comes off for the move and back after it.
lassign [$moved_spare getLocation] x y
$moved_spare setPlacementStatus PLACED
$moved_spare setLocation [expr {$x + 2 * $dbu}] $y
$moved_spare setPlacementStatus LOCKED
puts "[$moved_spare getName] moved 2 um east to [format {%.3f %.3f} [expr {($x + 2.0 * $dbu) / $dbu}] [expr {double($y) / $dbu}]]"

foreach inst $spares {
  $inst setDoNotTouch 1
}
write_db $::env(OUTPUT_ODB)
