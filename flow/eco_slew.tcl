# SLEW AND HOLD ROUND WITH A ROUTE OF THE CHANGED NETS ONLY
# A round on a routed and filled layout: each net with a load pin whose extracted slew is over
# HONDO_ECO_SPLIT_SLEW is split behind a buffer as in flow/eco_round.tcl, the endpoints under
# the hold margin get delay cells, and only the nets of the new and changed cells are routed
# again, so that the other wires, and their timing, stay as they were. The Makefile copies the
# round before's 6_1_fill.odb, SDC and 6_final.spef into this variant as 5_eco_in.*.
#
# The detailed router, given a layout whose other nets keep their wires, checks and repairs the
# whole die in every iteration: a trial on round 2's layout took 25 minutes an iteration, left
# 1,701 violations after the first, and stopped in the third with DRT-1231 on a net that had not
# changed (runs/r05_eco2.rst). Here every other net is held for the route: its wire is detached
# from the net, its shapes are copied into a special wire, its route guides go, and the net is
# marked special, which the router reads as fixed metal that it neither rips up nor repairs.
# After the route each held net gets its own wire back and loses the copy, and the script checks
# that every net with two pins or more has a wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
foreach scene {WC BC} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_eco_in.spef
}
est::set_parasitics_src placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc ::eco_report {label} {
  puts "ECO $label"
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  puts "max slew violation count [sta::max_slew_violation_count]"
  puts "max cap violation count [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before"

remove_fillers
# The global router keeps the nets of the layout from here on, and routes the changed ones at
# the end; it also has to know the nets before any cell changes (see flow/eco_vt.tcl).
global_route -start_incremental -allow_congestion
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# SPLIT OF THE SLOW NETS (as in flow/eco_round.tcl)
proc ::eco_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set slew [eco_pin_slew $pin]
  if {$slew > $::env(HONDO_ECO_SPLIT_SLEW)} {
    dict lappend slow_nets [[$iterm getNet] getName] [list [get_full_name $pin] $slew]
  }
}
set split 0
dict for {name entries} $slow_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 54 "net $name: slow pins but no driving cell pin; left as it is"
    continue
  }
  set box [[$driver getInst] getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set sx 0.0
  set sy 0.0
  set loads {}
  set worst 0.0
  foreach entry $entries {
    lassign $entry pin_name slew
    set box [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend loads [get_pins $pin_name]
    set worst [expr {max($worst, $slew)}]
  }
  set n [llength $entries]
  set sinks [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $::env(HONDO_ECO_SPLIT_BUFFER) -net [get_nets $name] -load_pins $loads \
    -location [list $x $y] -buffer_name $::env(FLOW_VARIANT)_split_$split \
    -net_name $::env(FLOW_VARIANT)_split_net_$split
  puts [format "ECO split %s: %d of %d loads, worst %.1f ps, buffer at (%.1f, %.1f) um" \
    $name $n $sinks $worst $x $y]
  incr split
}
puts "ECO split nets: $split"

# HOLD: endpoints under the hold margin at either corner, timed with the input's extracted
# parasitics, get delay cells. A route changes the coupling of the nets beside it: round 5's
# split took 8 fF of coupling off scan_in_14__buffered, whose hold at the slow corner fell from
# +24.2 to -4.2 ps, so a round after a route can find new misses here.
repair_timing -hold -hold_margin $::env(HONDO_ECO_HOLD_MARGIN) -skip_buffer_removal -skip_pin_swap

# CHANGED CELLS, LEGALIZED ALONE
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name $inst
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
    incr resized
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
puts "ECO cells: $added added ($split splits), $resized resized, $removed removed"
if {$removed} {
  utl::error FLW 50 "the repair removed $removed cells, whose nets this script cannot find"
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS TO ROUTE AGAIN: every net of a changed cell
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets: [dict size $touched] to route again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# HOLD: every routed net that the round did not touch becomes fixed special wiring.
# A rectangle goes over as it is, with truncated ends (shape type STRIPE); the router reads a
# rectangle whose sides are both an odd number of database units as an error (DRT-102), so such
# a rectangle is widened by one unit, which only keeps the new wires that much further away.
set pitr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set pshape [odb::new_dbWirePathShape]
set held {}
set held_shapes 0
set widened 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWirePathItr_begin $pitr $wire
  while {[odb::dbWirePathItr_getNextPath $pitr $path]} {
    while {[odb::dbWirePathItr_getNextShape $pitr $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[odb::dbShape_isVia $shape]} {
        set point [odb::dbWirePathShape_point_get $pshape]
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        if {$via eq "NULL"} {
          utl::error FLW 60 "net [$net getName]: a via of its wire has no definition"
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
      } else {
        set box [odb::dbShape_getBox $shape]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
          incr x2
          incr widened
        }
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] $x1 $y1 $x2 $y2 STRIPE
      }
      incr held_shapes
    }
  }
  odb::dbWire_detach $wire
  # The router would read the net's route guides and stop (DRT-0218): a special net has no pins
  # for them to join.
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] [list $net $wire $swire]
}
puts "ECO held nets: [dict size $held] ($held_shapes shapes, $widened widened by one unit)"
# The pin access points stored by the route before go too: the router computes them again for
# the pins that it routes, and on writing its result it stopped (signal 11 in
# dbITerm::setAccessPoint) while the stored ones were there.
set access_points 0
foreach ap [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $ap
  incr access_points
}
puts "ECO stored access points removed: $access_points"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 30 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![file exists $::env(REPORTS_DIR)/6_0_eco_drc.rpt]} {
  utl::error FLW 62 "the detailed router wrote no violation report"
}
set fh [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $fh]]
close $fh
puts "ECO route violations: $violations"

# RELEASE: each held net gets its wire back and loses its special copy.
dict for {name entry} $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  odb::dbWire_attach $wire $net
}
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired] > 0} {
  utl::error FLW 51 "the ECO left [llength $unwired] nets without wires: [lrange $unwired 0 9]"
}
if {$violations > 0} {
  utl::error FLW 61 "the route of the changed nets left $violations violations (6_0_eco_drc.rpt)"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antenna.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach scene {WC BC} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_0_eco.spef
}
eco_report "after"
puts "ECO complete"
