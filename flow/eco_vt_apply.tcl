# TIMING ECO ROUND BY THRESHOLD-VOLTAGE SWAPS: THE SWAPS
# Makes the swaps that flow/eco_vt.tcl chose (HONDO_SWAPS) on a fresh copy of the round's input
# database, in a plain session with no router loaded, where a swap keeps the wires. Every net
# that had wires must still have them, and the cell count must not change. Then the layout is
# extracted again and timed at both corners with the round's SDC.
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners WC BC
foreach {corner flavor} {WC SS BC FF} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${flavor}_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(HONDO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired $net
  }
}
set cells [llength [$block getInsts]]

set fh [open $::env(HONDO_SWAPS)]
set swaps [split [string trim [read $fh]] \n]
close $fh
set swapped 0
foreach line $swaps {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "FAIL swap: '$line' names no cell or no master here"
    exit 1
  }
  set old [$inst getMaster]
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_cell
  if {$old_cell ne $new_cell || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    puts "FAIL swap: $name from [$old getName] to $master_name is not a swap of flavour"
    exit 1
  }
  if {![$inst swapMaster $master]} {
    puts "FAIL swap: $name could not take $master_name"
    exit 1
  }
  puts "ECO swap $name: [$old getName] to $master_name"
  incr swapped
}
set lost 0
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    puts "FAIL wires: [$net getName] lost its wires in the swap"
    incr lost
  }
}
if {$lost || [llength [$block getInsts]] != $cells} {
  puts "FAIL swap: $lost nets lost their wires; [llength [$block getInsts]] cells against $cells"
  exit 1
}
puts "ECO cells: $swapped swapped, [llength $wired] wired nets kept"
write_db $::env(HONDO_ODB_OUT)

# TIMING ON THE SAME WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HONDO_SPEF_OUT)
read_sdc $::env(HONDO_SDC)
set_propagated_clock [all_clocks]
foreach corner {WC BC} {
  read_spef -corner $corner $::env(HONDO_SPEF_OUT)
}
puts "ECO after"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "max slew violation count [sta::max_slew_violation_count]"
puts "max cap violation count [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators
puts "ECO complete"
