# SLEW ROUND BY THRESHOLD-VOLTAGE SWAPS: THE CHOICE
# For each net with a load pin over the slew limit at either corner, the driving cell is swapped
# to its SL flavour, whose stronger edge shortens the far pins' transition a little; the wire,
# which makes most of it, stays. The swaps go to eco_swaps.txt (HONDO_SWAPS_OUT), which
# flow/eco_vt_apply.tcl makes on a fresh copy and times again. This session is plain, with no
# router loaded, and writes no database.
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners WC BC
foreach {corner flavor} {WC SS BC FF} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${flavor}_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(HONDO_ODB)
read_sdc $::env(HONDO_SDC)
set_propagated_clock [all_clocks]
foreach corner {WC BC} {
  read_spef -corner $corner $::env(HONDO_SPEF)
}
set db [ord::get_db]
set limit $::env(HONDO_SLEW_LIMIT)
puts "ECO before: [sta::max_slew_violation_count] slew violations"
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $limit} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    puts [format "ECO slow %s %.1f ps, driven by %s (%s)" [get_full_name $pin] $slew [$inst getName] \
      [[$inst getMaster] getName]]
    dict set drivers [$inst getName] $inst
  }
}
set fh [open $::env(HONDO_SWAPS_OUT) w]
dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target] || [$db findMaster $target] eq "NULL"} {
    puts "ECO no swap for $name ($master)"
    continue
  }
  puts $fh [list $name $target]
  puts "ECO swap chosen $name: $master to $target"
}
close $fh
puts "ECO swaps chosen"
