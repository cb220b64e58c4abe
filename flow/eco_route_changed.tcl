# LEGALIZATION AND ROUTE OF THE CHANGED CELLS ONLY
# The second half of a round on a routed and filled layout, sourced by flow/eco_port.tcl after
# its edits: the new and resized cells are legalized with every other cell locked, their nets are
# routed again with every other routed net held as fixed special wiring, the held nets get their
# wires back, and the layout is filled, written, extracted and timed. The caller has read the
# design and its parasitics, removed the fillers, started the incremental global route, kept the
# master of every cell in the dict 'before' and defined ::eco_report.
#
# These are the steps of flow/eco_slew.tcl after its hold repair, which rounds 5 and 6 ran and
# which stays as it is so that their stage hashes hold. The reasons for holding the other nets
# are given there. 'make eco-port-bad' breaks the route report and the release here and must see
# the round stop.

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
puts "ECO cells: $added added, $resized resized, $removed removed"
if {$removed} {
  utl::error FLW 50 "the round removed $removed cells, whose nets this script cannot find"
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
if {[info procs ::eco_after_placement] ne ""} {
  ::eco_after_placement
}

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
# The stored pin access points go too: the router computes them again for the pins that it
# routes, and on writing its result it stopped (signal 11 in dbITerm::setAccessPoint) while the
# stored ones were there.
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
  utl::error FLW 51 "the round left [llength $unwired] nets without wires: [lrange $unwired 0 9]"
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
