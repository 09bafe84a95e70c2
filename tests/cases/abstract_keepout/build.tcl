source [file dirname [info script]]/../../../flow/abstract_keepout.tcl
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [keepout_square $block]

# REWRITTEN COPIES
# Two copies cut apart, which must come out the same.
foreach output [list $::env(OUTPUT_LEF) $::env(OUTPUT_LEF).again] {
  file copy -force $::env(REFERENCE_LEF) $output
  cut_keepout $output $square $dbu
}
set file [open $::env(OUTPUT_LEF).square w]
puts $file [lmap value $square {lef_microns $value $dbu}]
close $file
puts "Keep-out: cut [lmap value $square {lef_microns $value $dbu}] from $::env(OUTPUT_LEF)"

# METAL IN THE KEEP-OUT
# A net of its own with an M3 wire across the square and an M5 strap along its middle, and an
# M4 fill shape in its southwest quarter.
lassign $square x1 y1 x2 y2
set middle_x [expr {($x1 + $x2) / 2}]
set middle_y [expr {($y1 + $y2) / 2}]
set net [odb::dbNet_create $block keepout_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint $middle_x [expr {$y1 - 1000}]
$encoder addPoint $middle_x [expr {$y2 + 1000}]
$encoder end
$net setSpecial
set strap [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M5] [expr {$x1 - 1000}] [expr {$middle_y - 60}] \
  [expr {$x2 + 1000}] [expr {$middle_y + 60}] STRIPE
set fill [odb::dbFill_create $block 0 0 [[ord::get_db_tech] findLayer M4] [expr {$x1 + 1000}] \
  [expr {$y1 + 1000}] [expr {$x1 + 2000}] [expr {$y1 + 2000}]]
write_db $::env(METAL_ODB)
odb::dbNet_destroy $net
odb::dbFill_destroy $fill

# NO KEEP-OUT
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $keepout_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_db $::env(NO_KEEPOUT_ODB)
