# SDC OF ONE MODE FOR THE HAND-OFF
# The mode's constraints (HONDO_SDC, then HONDO_SDC_ADD if set) resolved on the final database with
# its tree and parasitics, and written with every figure and reference pin fixed, so that the file
# sources nothing. Drivers, loads and derates stay as specified. Both corners are loaded here,
# unlike the timing views, so that each port budget's reference pin is the register nearest the
# mean clock arrival at both corners, as sign-off picks it.
define_corners WC BC
set platform $::env(FLOW_HOME)/platforms/asap7
foreach corner {WC BC} {
  set flavor [dict get {WC SS BC FF} $corner]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${flavor}_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(HONDO_ODB)
foreach corner {WC BC} {
  read_spef -corner $corner $::env(HONDO_SPEF)
}
set ::clock_tree_built 1
if {[info exists ::env(HONDO_CORE_PERIOD)]} {
  set ::core_period $::env(HONDO_CORE_PERIOD)
}
read_sdc $::env(HONDO_SDC)
if {[info exists ::env(HONDO_SDC_ADD)]} {
  read_sdc $::env(HONDO_SDC_ADD)
}
set_propagated_clock [all_clocks]
puts "views_sdc: clk_core period [get_property [get_clocks clk_core] period]"
report_worst_slack -max
report_worst_slack -min
write_sdc $::env(HONDO_SDC_OUT)
puts "views_sdc: written $::env(HONDO_SDC_OUT)"
