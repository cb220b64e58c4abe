# HAND-OFF VIEWS
# One corner a session (HONDO_CORNER WC or BC): with both loaded, the fast timing view gets the
# slow corner's clock-to-output and hides hold misses at the top. The session reads the final
# database, the functional constraints and the extracted parasitics, and writes the Liberty timing
# view of that corner. The WC session also writes the LEF abstract, the netlist and the SDC.
#
# The inputs' driving cell is left out of the timing view: write_timing_model would count it into
# every arc (the clock port's too), and the top sets its own drivers. 'set_drive 0' does not take
# a driving cell off in OpenSTA (the port keeps the cell's slew), so the session reads the SDC with
# set_driving_cell made a no-op, and then stops if any input still has a driver: the SDC that it
# writes (the hand-off SDC in the WC session, a scratch copy in the BC session) must name none.
# HONDO_VIEWS_DRIVER=keep reads the SDC as it is, the bad input on which the check must stop.
#
# The output loads are left out in the same way and checked by the same SDC. write_timing_model
# counts the load present when the delays were first calculated into every clock-to-output table,
# to which the top then adds its own, and a later 'set_load 0' does not take it out. With the SDC's
# loads the views of the base layout read the outputs up to 28 ps late at SS. HONDO_VIEWS_LOAD=keep
# keeps them, the bad input for that check.
set corner $::env(HONDO_CORNER)
set flavor [dict get {WC SS BC FF} $corner]
set out $::env(HONDO_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${flavor}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(HONDO_ODB)
read_spef $::env(HONDO_SPEF)
set ::clock_tree_built 1
set keep_driver [expr {[info exists ::env(HONDO_VIEWS_DRIVER)] && $::env(HONDO_VIEWS_DRIVER) eq "keep"}]
set keep_load [expr {[info exists ::env(HONDO_VIEWS_LOAD)] && $::env(HONDO_VIEWS_LOAD) eq "keep"}]
if {!$keep_driver} {
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
}
if {!$keep_load} {
  rename set_load views_set_load
  proc set_load {args} {}
}
read_sdc $::env(HONDO_SDC)
if {!$keep_driver} {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
if {!$keep_load} {
  rename set_load {}
  rename views_set_load set_load
}
set_propagated_clock [all_clocks]
set scratch_sdc [file join $out views_$corner.check.sdc]
write_sdc $scratch_sdc
set fh [open $scratch_sdc]
set written [read $fh]
close $fh
file delete $scratch_sdc
set drivers [regexp -all -line {^set_driving_cell } $written]
if {$drivers > 0} {
  puts "views: FAIL $drivers set_driving_cell commands left on the inputs"
  exit 1
}
set loads [regexp -all -line {^set_load } $written]
if {$loads > 0} {
  puts "views: FAIL $loads set_load commands left on the outputs"
  exit 1
}
puts "views: no driving cell on the inputs, no load on the outputs"
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name hondo_pd_$flavor -cell_name hondo_pd $out/hondo_pd_$flavor.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $out/hondo_pd.lef
  write_verilog -remove_cells [list {*}[get_lib_cells -quiet */FILLER*] {*}[get_lib_cells -quiet */TAPCELL*] \
    {*}[get_lib_cells -quiet */DECAP*]] $out/hondo_pd.v
  write_sdc $out/hondo_pd.sdc
}
foreach file [glob $out/*] {
  if {[file size $file] == 0} {
    puts "views: $file is empty"
    exit 1
  }
}
puts "views: $corner written"
