# Three thousand large buffers are added beside the design.
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
for {set index 0} {$index < 3000} {incr index} {
  odb::dbInst_create [ord::get_db_block] $master bloat_$index
}
