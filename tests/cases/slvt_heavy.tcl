# Every third LVT or RVT cell becomes its SLVT twin.
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {[incr count] % 3 == 0} {
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
