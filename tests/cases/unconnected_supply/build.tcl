# A copy of the placed database with one buffer added after global_connect, so that its supply
# pins are on no net.
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master supply_check_buffer]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED
write_db $::env(OUTPUT_ODB)
