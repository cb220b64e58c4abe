# HAND-OFF VIEWS
# One corner a session (HONDO_CORNER WC or BC): with both loaded, the fast timing view gets the
# slow corner's clock-to-output and hides hold misses at the top. The session reads the final
# database, the functional constraints and the extracted parasitics, and writes the Liberty timing
# view of that corner. The WC session also writes the LEF abstract, the netlist and the SDC.
#
# The inputs' driving cell is taken off before the timing view is written: write_timing_model
# would count it into every arc, and the top sets its own drivers.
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
read_sdc $::env(HONDO_SDC)
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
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
