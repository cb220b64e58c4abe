# SESSION
# One corner a session, as sign-off times it: the final database with its extracted parasitics.
set corner $::env(HONDO_CORNER)
set flavor [dict get {WC SS BC FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${flavor}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(HONDO_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::failures
}

if {[info exists ::env(HONDO_MUTATE)]} {
  source $::env(HONDO_MUTATE)
}

# SLVT SHARE
# Every cell with a logic function counts; fill, taps and decaps do not.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "slvt %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
if {$slvt_share > 28.0} {
  fail slvt [format "%.1f%% of the cells are SLVT, above 28%%" $slvt_share]
}

# UTILIZATION
# Standard cells, taps and macros over the core, without fill and decaps. Above 70% the detailed
# router no longer finished cleanly, and the ECO needs room beside the worst paths.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * [$core dy] / double($dbu * $dbu))}]
puts [format "utilization %.1f%% of the core" $utilization]
if {$utilization > 70.0} {
  fail utilization [format "%.1f%% of the core, above 70%%" $utilization]
}

# TIMING
# Parasitics come first, so that the port delays are read against the mean arrival of the tree.
if {$::env(HONDO_SPEF) eq "placement"} {
  # Before routing, as the tree was built: placement wires, clock wires on M5.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$::env(HONDO_SPEF) eq "global_route"} {
  # After global routing, on the routes' own parasitics: the stage at which a run is judged.
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
} elseif {[file exists $::env(HONDO_SPEF)]} {
  read_spef $::env(HONDO_SPEF)
} else {
  fail parasitics "$::env(HONDO_SPEF) is missing"
}
set ::clock_tree_built 1
read_sdc $::env(HONDO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

# CLOCK ARRIVALS
# A register's insertion delay is taken midway between its early and late rising arrival.
proc insertion {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# PORT REGISTERS
# Flops that meet a data port through logic alone, found forward from the inputs and backward from
# the outputs. The scan enable and the resets reach every flop or only the synchronizers, so they
# make no port registers.
proc is_flop {inst} {
  string match *DF* [[$inst getMaster] getName]
}

set port_registers {}
set open {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk_core clk_reg scan_en rst_core_n rst_reg_n}} {
    lappend open [$bterm getNet]
  }
}
set seen {}
while {[llength $open]} {
  set open [lassign $open net]
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      dict set port_registers [$inst getName] $inst
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend open [$output getNet]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend open [$bterm getNet]
  }
}
while {[llength $open]} {
  set open [lassign $open net]
  if {$net eq "NULL" || [dict exists $seen $net,back]} {
    continue
  }
  dict set seen $net,back 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      dict set port_registers [$inst getName] $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend open [$input getNet]
        }
      }
    }
  }
}

# SKEW AND INSERTION DELAY
# The tree is built to HONDO_TREE_WINDOW of the mean, and every port register must stay within 5%
# of each period that the layout serves, which is 1.149 ns now and 1.111 ns after the ECO.
foreach {clock periods} {clk_core {1149 1111} clk_reg {10000}} {
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set time [insertion $pin $clock]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set worst 0.0
  set worst_name ""
  set ports 0
  dict for {name inst} $port_registers {
    set time [insertion [sta::find_pin $name/CLK] $clock]
    if {$time eq ""} {
      continue
    }
    incr ports
    if {abs($time - $mean) > abs($worst)} {
      set worst [expr {$time - $mean}]
      set worst_name $name
    }
  }
  puts [format "%s %s: insertion %.1f ps over %d registers, %d port registers, worst %+.1f ps (%s)" \
    $clock $corner $mean $count $ports $worst $worst_name]
  if {$clock eq "clk_core" && abs($worst) > $::env(HONDO_TREE_WINDOW)} {
    fail skew [format "%s at %s is %+.1f ps from the mean, beyond the tree's %s ps" \
      $worst_name $corner $worst $::env(HONDO_TREE_WINDOW)]
  }
  foreach period $periods {
    if {abs($worst) > 0.05 * $period} {
      fail skew [format "%s at %s is %+.1f ps from the mean, beyond 5%% of %s ps" \
        $worst_name $corner $worst $period]
    }
  }
}

if {$failures} {
  puts "check_final: $failures failures"
  exit 1
}
puts "check_final: pass at $corner"
