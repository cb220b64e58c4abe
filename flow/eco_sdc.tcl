# SDC OF AN ECO ROUND AT ANOTHER PERIOD
# The functional constraints (constraints/hondo_pd_func.sdc) resolved at HONDO_CORE_PERIOD (ps)
# on a routed database with its clock tree and parasitics, and written as the flow writes its
# own SDC, with every figure and reference pin fixed, for an ECO round to load.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(HONDO_ODB)
read_spef $::env(HONDO_SPEF)
# The port budgets measure the built tree (constraints/hondo_pd_func.sdc, /opt/signoff/sdc.tcl).
set ::clock_tree_built 1
set ::core_period $::env(HONDO_CORE_PERIOD)
# HONDO_SDC_IN replaces the constraints only for the bad input tests/cases/fixed_period.sdc.
if {[info exists ::env(HONDO_SDC_IN)]} {
  read_sdc $::env(HONDO_SDC_IN)
} else {
  read_sdc constraints/hondo_pd_func.sdc
}
# HONDO_SDC_ADD is read after them (the 900 MHz clock's setup uncertainty).
if {[info exists ::env(HONDO_SDC_ADD)]} {
  read_sdc $::env(HONDO_SDC_ADD)
}
set period [expr {[get_property [get_clocks clk_core] period]}]
puts "eco_sdc: clk_core period $period"
if {abs($period - $::env(HONDO_CORE_PERIOD)) > 0.01} {
  puts "FAIL period: clk_core has $period ps, not $::env(HONDO_CORE_PERIOD)"
  exit 1
}
write_sdc $::env(HONDO_SDC_OUT)
puts "eco_sdc: written $::env(HONDO_SDC_OUT)"
