# HAND-OFF VIEWS
# One corner a session (HONDO_CORNER WC or BC): with both loaded, the fast timing view gets the
# slow corner's clock-to-output and hides hold misses at the top. The session reads the final
# database, the functional constraints and the extracted parasitics, and writes the late (max)
# Liberty view of that corner and the early and late arrivals at the outputs, from which
# scripts/views_min.py writes the early (min) view. The WC session also writes the LEF abstract
# and the netlist. The SDC of each mode comes from flow/views_sdc.tcl.
#
# The inputs' driving cell is left out of the timing view: write_timing_model would count it into
# every arc (the clock port's too), and the top sets its own drivers. 'set_drive 0' does not take
# a driving cell off in OpenSTA (the port keeps the cell's slew), so the session reads the SDC with
# set_driving_cell made a no-op, and then stops if any input still has a driver.
# HONDO_VIEWS_DRIVER=keep reads the SDC as it is, the bad input on which the check must stop.
#
# The output loads are left out in the same way and checked by the same scratch SDC.
# write_timing_model counts the load present when the delays were first calculated into every
# clock-to-output table, to which the top then adds its own, and a later 'set_load 0' does not take
# it out. With the SDC's loads the views of the base layout read the outputs up to 28 ps late at
# SS. HONDO_VIEWS_LOAD=keep keeps them, the bad input for that check.
#
# Derates are left out too. write_timing_model sets them aside while it writes, and the arrivals
# for the early view must be taken the same way, so the top's own derates apply once.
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

# STRIPPED CONSTRAINTS
set stripped {set_timing_derate}
if {!([info exists ::env(HONDO_VIEWS_DRIVER)] && $::env(HONDO_VIEWS_DRIVER) eq "keep")} {
  lappend stripped set_driving_cell
}
if {!([info exists ::env(HONDO_VIEWS_LOAD)] && $::env(HONDO_VIEWS_LOAD) eq "keep")} {
  lappend stripped set_load
}
foreach command $stripped {
  rename $command views_$command
  proc $command {args} {}
}
read_sdc $::env(HONDO_SDC)
foreach command $stripped {
  rename $command {}
  rename views_$command $command
}
set_propagated_clock [all_clocks]

set scratch_sdc [file join $out views_$corner.check.sdc]
write_sdc $scratch_sdc
set fh [open $scratch_sdc]
set written [read $fh]
close $fh
file delete $scratch_sdc
foreach {command what} {set_driving_cell "on the inputs" set_load "on the outputs" set_timing_derate "in the timing"} {
  set count [regexp -all -line "^$command " $written]
  if {$count > 0} {
    puts "views: FAIL $count $command commands left $what"
    exit 1
  }
}
puts "views: no driving cell on the inputs, no load on the outputs, no derate"
report_worst_slack -max
report_worst_slack -min

# LATE VIEW
write_timing_model -library_name hondo_pd_${flavor}_max -cell_name hondo_pd $out/hondo_pd_${flavor}_max.lib

# ARRIVALS AT THE OUTPUTS
# Late and early arrival at each output for each edge, in ps from the launching clock's edge at the
# clock port. write_timing_model fills the late view from the late figure, and the early view is the
# same table moved by the difference.
set fh [open $out/arrivals_$flavor.txt w]
puts $fh "# port late_rise early_rise late_fall early_fall (ps)"
set listed 0
set names {}
foreach port [all_outputs] {
  lappend names [get_full_name $port]
}
foreach port [lsort $names] {
  set pin [sta::get_port_pin [get_ports $port]]
  set fields {}
  foreach edge {rise fall} {
    foreach bound {max min} {
      set value [get_property $pin arrival_${bound}_$edge]
      if {![string is double -strict $value] || abs($value) > 1e20} {
        set value none
      } else {
        set value [format %.5f $value]
      }
      lappend fields $value
    }
  }
  puts $fh "$port [join $fields { }]"
  incr listed
}
puts $fh "end $listed"
close $fh

set files [list $out/hondo_pd_${flavor}_max.lib $out/arrivals_$flavor.txt]
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $out/hondo_pd.lef
  write_verilog -remove_cells [list {*}[get_lib_cells -quiet */FILLER*] {*}[get_lib_cells -quiet */TAPCELL*] \
    {*}[get_lib_cells -quiet */DECAP*]] $out/hondo_pd.v
  lappend files $out/hondo_pd.lef $out/hondo_pd.v
}
foreach file $files {
  if {[file size $file] == 0} {
    puts "views: $file is empty"
    exit 1
  }
}
puts "views: $corner written"
