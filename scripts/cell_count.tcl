read_db $::env(HONDO_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# COUNT BY KIND AND FLAVOUR
set cells 0
set flops 0
set gates 0
set buffers 0
set macros 0
set area 0.0
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr flavors $flavor
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  } elseif {[regexp {^ICG} $name]} {
    incr gates
  } elseif {[regexp {^(BUF|HB|TIE)} $name]} {
    incr buffers
  }
}

puts [format "cells %d (flops %d, clock gates %d, buffers and ties %d), macros %d" $cells $flops $gates $buffers $macros]
puts [format "cell area %.1f um2" $area]
dict for {flavor count} $flavors {
  puts [format "%-3s %6d cells  %5.1f%%" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
}
