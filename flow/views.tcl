# HAND-OFF VIEWS
# One corner a session (HONDO_CORNER WC or BC): with both loaded, the fast timing view gets the
# slow corner's clock-to-output and hides hold misses at the top. The session reads the final
# database, the functional constraints and the extracted parasitics, writes the timing model of
# that corner, measures the late and early arrival and transition at every output under each load
# of the model's tables and the slack at every input under a set of input transitions, from which
# scripts/views_tables.py writes the late (max) and early (min) Liberty views. The WC session also
# writes the LEF abstract and the netlist. The SDC of each mode comes from flow/views_sdc.tcl.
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
# at the outputs are taken the same way, so the top's own derates apply once.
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

# TIMING MODEL
# write_timing_model fills each clock-to-output table from the load curve of the cell that drives
# the output, as if the wire from that cell to the pin carried no resistance: the growth of that
# wire's delay under the top's load is missing, up to 17.2 ps at scan_out in run 10. The model is
# kept under raw/ as the source of the views' other arcs and as a bad input of views-top-bad.
file mkdir $out/raw
set model_lib $out/raw/hondo_pd_${flavor}_driver.lib
write_timing_model -library_name hondo_pd_${flavor}_max -cell_name hondo_pd $model_lib

# LOADS OF THE OUTPUT TABLES
# The one-dimensional templates over the total output net capacitance, in fF as the SDC's loads.
# The model picks a template for each output by the strength of its driving cell, and every output
# is measured at each load of any template and between them.
set fh [open $model_lib]
set text [read $fh]
close $fh
if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text]} {
  puts "views: FAIL $model_lib does not give its loads in fF"
  exit 1
}
set loads {}
set templates 0
foreach {group body} [regexp -all -inline {lu_table_template\([^)]*\)\s*\{([^\}]*)\}} $text] {
  if {![regexp {total_output_net_capacitance} $body]} {
    continue
  }
  if {[regexp {variable_2} $body] || ![regexp {index_1\("([^"]*)"\)} $body -> index]} {
    puts "views: FAIL unexpected output load template '[string trim $body]'"
    exit 1
  }
  foreach value [split $index ,] {
    lappend loads [string trim $value]
  }
  incr templates
}
if {$loads eq ""} {
  puts "views: FAIL no output load template in $model_lib"
  exit 1
}
# A geometric midpoint between each two loads halves the steps of the linear interpolation: with the
# templates' loads alone, outputs at 40 fF read up to 2.3 ps off flat timing (base layout, run 11).
set loads [lsort -real -unique $loads]
set points {}
foreach low [lrange $loads 0 end-1] high [lrange $loads 1 end] {
  lappend points $low [format %.5f [expr {sqrt($low * $high)}]]
}
set loads [concat $points [lindex $loads end]]
puts "views: $templates output load templates, measured at $loads fF"

# ARRIVALS AT THE OUTPUTS
# At each load, on every output at once: late and early arrival and transition at
# the pin for each edge, in ps, the arrivals from the launching clock's edge at the clock port.
# The extracted parasitics are read again after each set_load, since a load set after them is timed
# on the old reduction of the wire (the model's own figures) until then. scripts/views_tables.py
# writes the tables of both views from these figures.
set names {}
foreach port [all_outputs] {
  lappend names [get_full_name $port]
}
set names [lsort $names]
set fh [open $out/arrivals_$flavor.txt w]
puts $fh "# port load(fF) arrival: late_rise early_rise late_fall early_fall;\
  transition: late_rise early_rise late_fall early_fall (ps)"
set listed 0
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(HONDO_SPEF)
  foreach port $names {
    set pin [sta::get_port_pin [get_ports $port]]
    set fields {}
    foreach quantity {arrival slew} {
      foreach edge {rise fall} {
        foreach bound {max min} {
          set value [get_property $pin ${quantity}_${bound}_$edge]
          if {![string is double -strict $value] || abs($value) > 1e20} {
            set value none
          } else {
            set value [format %.5f $value]
          }
          lappend fields $value
        }
      }
    }
    puts $fh "$port $load [join $fields { }]"
    incr listed
  }
}
puts $fh "end $listed"
close $fh
set_load 0 [all_outputs]
read_spef $::env(HONDO_SPEF)

# SLACK AT THE INPUTS
# write_timing_model takes each input's setup and hold check as one figure, with an ideal edge at
# the pin. A top's driver gives a slower edge, which delays the paths inside the block: with the
# specified BUFx2 on the inputs, a top read an input's setup up to 13.2 ps optimistic at SS
# (base layout, run 11). The setup and hold slack at each input for each data edge under these
# input transitions, on every input at once, give scripts/views_tables.py each check's change with
# the edge at the pin.
set slews {0 10 20 40 80 160 320}
set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs [get_full_name $port]
}
set inputs [lsort $inputs]
set fh [open $out/inputs_$flavor.txt w]
puts $fh "# port transition(ps) slack: setup_rise setup_fall hold_rise hold_fall (ps)"
set listed 0
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  foreach name $inputs {
    set port [get_ports $name]
    set fields {}
    foreach bound {max min} {
      foreach edge {rise fall} {
        set value [get_property $port slack_${bound}_$edge]
        if {![string is double -strict $value] || abs($value) > 1e20} {
          set value none
        } else {
          set value [format %.5f $value]
        }
        lappend fields $value
      }
    }
    puts $fh "$name $slew [join $fields { }]"
    incr listed
  }
}
puts $fh "end $listed"
close $fh
set_input_transition 0 [all_inputs -no_clocks]

# CLOCK EDGE AT THE CLOCK PINS
# Every arc of the views is taken with an ideal edge at the clock pins, where the top's tree gives a
# slower one, which delays every register of the block alike. clock_edge_$flavor.txt gives, for each
# clock and edge at its pin, how much later the registers' clock pins see the rising and falling
# clock than with the ideal edge, least and most latency, for the top to add to its clock at the
# pin. The least and most latency at the ideal edge are the model's clock tree paths.
set clock_ports {}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set fh [open $out/clock_edge_$flavor.txt w]
puts $fh "# clock transition(ps) later than the ideal edge: least_rise most_rise least_fall most_fall (ps)"
set listed 0
foreach slew $slews {
  set_input_transition $slew [get_ports $clock_ports]
  foreach clock [lsort $clock_names] {
    foreach edge {rise fall} {
      set least($edge) ""
      set most($edge) ""
    }
    foreach pin [all_registers -clock_pins -clock $clock] {
      foreach edge {rise fall} {
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        if {[string is double -strict $early] && abs($early) < 1e20 && ($least($edge) eq "" || $early < $least($edge))} {
          set least($edge) $early
        }
        if {[string is double -strict $late] && abs($late) < 1e20 && ($most($edge) eq "" || $late > $most($edge))} {
          set most($edge) $late
        }
      }
    }
    set fields {}
    foreach value [list $least(rise) $most(rise) $least(fall) $most(fall)] key {least_rise most_rise least_fall most_fall} {
      if {$value eq ""} {
        puts "views: FAIL no clock arrival at the registers of $clock"
        exit 1
      }
      if {$slew == 0} {
        set ideal($clock,$key) $value
      }
      lappend fields [format %.3f [expr {$value - $ideal($clock,$key)}]]
    }
    puts $fh "$clock $slew [join $fields { }]"
    incr listed
  }
}
puts $fh "end $listed"
close $fh
set_input_transition 0 [get_ports $clock_ports]

set files [list $model_lib $out/arrivals_$flavor.txt $out/inputs_$flavor.txt $out/clock_edge_$flavor.txt]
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
