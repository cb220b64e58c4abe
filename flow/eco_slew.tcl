# SLEW ROUND WITH A ROUTE OF THE CHANGED NETS ONLY
# A round on a routed and filled layout for the few load pins whose extracted slew is still over
# HONDO_ECO_SPLIT_SLEW: each such net is split behind a buffer as in flow/eco_round.tcl, and only
# the nets of the new and moved cells are routed again, so the other wires, and their timing,
# stay as they were. The Makefile copies the round before's 6_1_fill.odb, SDC and 6_final.spef
# into this variant as 5_eco_in.*.
#
# A route of the changed nets alone stopped twice in the first round with DRT-1231: the router
# ripped up a net that had kept its wires and had no access point for one of its pins. Here pin
# access is computed for every pin before the route, and if the router still stops on such a pin,
# that pin's net loses its wires too and the route runs again, up to HONDO_ECO_ROUTE_TRIES times.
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
    -location [list $x $y] -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  puts [format "ECO split %s: %d of %d loads, worst %.1f ps, buffer at (%.1f, %.1f) um" \
    $name $n $sinks $worst $x $y]
  incr split
}
puts "ECO split nets: $split"

# CHANGED CELLS, LEGALIZED ALONE
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
if {[dict size $before] + $split != [llength [$block getInsts]]} {
  utl::error FLW 50 "the round changed the cell count by other than its $split buffers"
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
puts "ECO cells: [dict size $changed] added"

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

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set try 1} {1} {incr try} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $try >= $::env(HONDO_ECO_ROUTE_TRIES)} {
    utl::error FLW 58 "detailed route, try $try: $message"
  }
  # The pin is named in the router's message, which only the log holds.
  after 2000
  set fh [open $log]
  set text [read $fh]
  close $fh
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  # The log escapes the brackets as the database's names do, so the name is used as it stands.
  set pin [lindex $pins end]
  set iterm [$block findITerm $pin]
  if {$pin eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 59 "detailed route, try $try: DRT-1231 on a pin that the log does not name or the block does not have: '$pin'"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO route try $try: DRT-1231 at $pin, wires of [$net getName] removed"
}
if {![design_is_routed]} {
  utl::error FLW 51 "the ECO left nets unrouted"
}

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
