# SESSION
# One corner a session, as the views were written. 'flat' times the final database with its
# extracted parasitics, 'model' times a top that holds the block as its Liberty views alone, the
# late one for late paths and the early one for early paths. The technology and abstract LEF are
# read only because openroad links no cell without a LEF master, and they carry no timing.
set corner $::env(HONDO_CORNER)
set flavor [dict get {WC SS BC FF} $corner]
set mode $::env(HONDO_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

if {$mode eq "flat"} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${flavor}_nldm_2*.lib*]] {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_db $::env(HONDO_ODB)
} elseif {$mode eq "model"} {
  set late_lib $::env(HONDO_VIEWS)/hondo_pd_${flavor}_max.lib
  set early_lib $::env(HONDO_VIEWS)/hondo_pd_${flavor}_min.lib
  if {[info exists ::env(HONDO_MUTATE)]} {
    source $::env(HONDO_MUTATE)
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(HONDO_VIEWS)/hondo_pd.lef
  read_liberty -max $late_lib
  read_liberty -min $early_lib
  read_verilog $::env(HONDO_WRAPPER)
  link_design hondo_pd_top
} else {
  puts "views_top: FAIL unknown mode $mode"
  exit 1
}

# CLOCKS
set core_period $::env(HONDO_CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]
if {[info exists ::env(HONDO_SDC_ADD)]} {
  source $::env(HONDO_SDC_ADD)
}

# The model is propagated too. With an ideal clock OpenSTA takes the view's own clock tree off the
# required time, as if the registers inside were clocked at the edge, while every check of the view
# already holds that tree.
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]

# PORT DELAYS
# Zero delays give the block's own share of each port path, with no budget of the neighbours. The
# register port and chain 15 belong to clk_reg, every other data port to clk_core.
set timed_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk_core clk_reg scan_en}} {
    continue
  }
  lappend timed_ports $port
  if {$name in {rst_core_n rst_reg_n}} {
    continue
  }
  set clock clk_core
  if {[string match reg_* $name] || $name in {scan_in[15] scan_out[15]}} {
    set clock clk_reg
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock 0 $port
  } else {
    set_output_delay -clock $clock 0 $port
  }
}

# The resets are asynchronous at the pins and reach only the synchronizers of their own clock. The
# block's constraints cut their hold, so the view has no hold arc for them, and they are timed for
# setup alone.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# DRIVERS AND LOADS
# The SDC's loads: 5 fF on every output and 10 fF on the engine outputs. HONDO_DRIVER=BUFx2 puts the
# SDC's driving cell, BUFx2_ASAP7_75t_L, on every input but the clocks, whose slower edge the views'
# input checks follow; without it each input has an ideal edge.
if {[info exists ::env(HONDO_DRIVER)] && $::env(HONDO_DRIVER) eq "BUFx2"} {
  if {$mode eq "model"} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${flavor}_nldm_2*.lib*] 0]
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} elseif {[info exists ::env(HONDO_DRIVER)]} {
  puts "views_top: FAIL unknown driver $::env(HONDO_DRIVER)"
  exit 1
}
set_load 5 [all_outputs]
set_load 10 [get_ports {eng*_valid eng*_data[*]}]

# PARASITICS
# Read after the loads: a load set after the SPEF is timed wrongly until the SPEF is read again.
if {$mode eq "flat"} {
  read_spef $::env(HONDO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# WORST SLACK AT EACH PORT
# The slack of a port's own vertex is the worst of every path that starts there (an input) or ends
# there (an output). The fifth column is the hold slack that the late arrival would give at an
# output, which is what a top reads with the late view alone. At an input it is the hold slack
# itself, since the view keeps its own hold margin there.
proc finite {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return ""
}

# An input that drives nothing reads a slack of 0 in the flat database, so it is listed as untimed.
proc drives_nothing {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set edges [$vertex out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return [expr {!$found}]
}

proc late_hold {port} {
  set pin [sta::get_port_pin $port]
  set worst ""
  foreach edge {rise fall} {
    set slack [finite [get_property $port slack_min_$edge]]
    set late [finite [get_property $pin arrival_max_$edge]]
    set early [finite [get_property $pin arrival_min_$edge]]
    if {$slack ne "" && $late ne "" && $early ne ""} {
      set hold [expr {$slack + $late - $early}]
      if {$worst eq "" || $hold < $worst} {
        set worst $hold
      }
    }
  }
  return $worst
}

# Late arrival at the output port less that at the pin which drives its net, for each edge.
proc wire_delays {port} {
  set pin [sta::get_port_pin $port]
  set driver ""
  foreach load [get_pins -quiet -of_objects [[$pin term] net]] {
    if {[get_property $load direction] eq "output"} {
      set driver $load
    }
  }
  set delays {}
  foreach edge {rise fall} {
    set at_port [finite [get_property $pin arrival_max_$edge]]
    set at_driver [expr {$driver eq "" ? "" : [finite [get_property $driver arrival_max_$edge]]}]
    lappend delays [expr {$at_port eq "" || $at_driver eq "" ? "" : $at_port - $at_driver}]
  }
  return $delays
}

set results {}
set wires {}
foreach port $timed_ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set setup [finite [get_property $port slack_max]]
  set hold [finite [get_property $port slack_min]]
  set late $hold
  if {$direction eq "output"} {
    set late [late_hold $port]
    dict set wires $name [wire_delays $port]
  } elseif {[drives_nothing $port]} {
    lassign {} setup hold late
  }
  dict set results $name [list $direction $setup $hold $late ""]
}

# WIRE AT EACH OUTPUT
# The delay that the top's load adds along the wire from an output's driving cell to the pin, which
# a table that follows only that cell's load curve would miss. The outputs are timed once more
# without loads, and the wire's growth is the sixth column (0 in the model, which has no wire of
# its own), printed beside the comparison.
set_load 0 [all_outputs]
if {$mode eq "flat"} {
  read_spef $::env(HONDO_SPEF)
}
report_worst_slack -max
dict for {name loaded} $wires {
  set growth ""
  foreach before $loaded after [wire_delays [get_ports $name]] {
    if {$before ne "" && $after ne "" && ($growth eq "" || $before - $after > $growth)} {
      set growth [expr {$before - $after}]
    }
  }
  dict set results $name [lreplace [dict get $results $name] 4 4 $growth]
}

set fh [open $::env(HONDO_SLACKS) w]
dict for {name values} $results {
  set fields [list $name [lindex $values 0]]
  foreach value [lrange $values 1 4] {
    if {$value eq ""} {
      lappend fields none
    } else {
      lappend fields [format %.3f $value]
    }
  }
  puts $fh [join $fields " "]
}
puts $fh "end [dict size $results]"
close $fh
puts "views_top: $mode $corner written, [dict size $results] ports"
