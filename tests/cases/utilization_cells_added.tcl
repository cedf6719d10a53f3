# two hundred unplaced BUFx16f cells added, about 70 um2 more cell area
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
for {set index 0} {$index < 200} {incr index} {
  odb::dbInst_create $block $master added_buffer_$index
}
