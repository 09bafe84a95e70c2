# A copy of the final database with every standard cell swapped to its SLVT twin, which the Vt
# mix check must refuse.
read_db $::env(INPUT_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "no SLVT twin of $name"
  }
  # The spare cells are dont_touch, which swapMaster refuses; on this copy they are swapped too.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUTPUT_ODB)
