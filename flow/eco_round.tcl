# ECO ROUND ON THE ROUTED DATABASE AFTER THE FIRST
# One further round of repair on a routed and filled layout that an earlier round wrote, timed
# with the parasitics extracted from it, then a new route of the whole block. The Makefile copies
# the earlier round's 6_1_fill.odb, its SDC and its 6_final.spef into this variant as 5_eco_in.*.
#
# The first round (flow/eco.tcl) also rebuilt the supply via stacks and moved a clock sink; both
# are in the database that this round reads, so neither is done again here.
#
# What this round adds is a split of the nets that are slow only on their real wires. The
# repair's own estimate of a changed net comes from its Steiner tree with the kit's average wire
# resistance, and on run 4's route it gave about half the extracted slew at the far pins of long
# nets: 214 against 449 ps at l2_pipe.data_group[0].stage_b_data[5]$_DFF_P_/D (one sink, 156 um
# from its BUFx3), and 103 against 385 ps at _59710_/B, one of 57 sinks of a BUFx10. So
# repair_design, which judges a net that it buffers by that estimate, passed these nets. Here every
# load pin whose extracted slew is above HONDO_ECO_SPLIT_SLEW gets a buffer, one per net, placed
# halfway between the driver and the centroid of the slow pins, and driving only those pins. The
# wire to the far pins is then about half as long and carries the load of one buffer input.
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
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# SPLIT OF THE SLOW NETS
# Slews are read at both corners from the extracted parasitics, before any change. A pin's slew
# is the larger of its rise and fall at the corner that is slower for it.
proc ::eco_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set split_limit $::env(HONDO_ECO_SPLIT_SLEW)
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set slew [eco_pin_slew $pin]
  if {$slew > $split_limit} {
    dict lappend slow_nets [$net getName] [list [get_full_name $pin] $slew]
  }
}
set split 0
dict for {name entries} $slow_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    # A net that an input port drives directly has no cell to split from; none is expected, as
    # every input port has its own buffer.
    utl::warn FLW 54 "net $name: slow pins but no driving cell pin; left as it is"
    continue
  }
  set dx [expr {([[[$driver getInst] getBBox] xMin] + [[[$driver getInst] getBBox] xMax]) / 2.0}]
  set dy [expr {([[[$driver getInst] getBBox] yMin] + [[[$driver getInst] getBBox] yMax]) / 2.0}]
  set sx 0.0
  set sy 0.0
  set loads {}
  set worst 0.0
  foreach entry $entries {
    lassign $entry pin_name slew
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set box [[$iterm getInst] getBBox]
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
    -location [list $x $y] -buffer_name eco_split_$split -net_name eco_split_net_$split
  puts [format "ECO split %s: %d of %d loads, worst %.1f ps, buffer at (%.1f, %.1f) um, driver at (%.1f, %.1f) um" \
    $name $n $sinks $worst $x $y [expr {$dx / $dbu}] [expr {$dy / $dbu}]]
  incr split
}
puts "ECO split nets: $split"

repair_design -slew_margin $::env(HONDO_ECO_SLEW_MARGIN) -cap_margin $::env(HONDO_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(HONDO_ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap \
  -repair_tns 100
repair_timing -hold -hold_margin $::env(HONDO_ECO_HOLD_MARGIN) -skip_buffer_removal -skip_pin_swap

# CHANGED CELLS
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
  utl::error FLW 50 "the repair removed $removed cells, whose nets this script cannot find"
}
if {[info exists ::env(HONDO_ECO_DRY_RUN)] && $::env(HONDO_ECO_DRY_RUN)} {
  # A trial of the changes alone: the route is not run and nothing is written.
  puts "ECO dry run ends"
  exit
}

# LEGALIZATION OF THE CHANGED CELLS ONLY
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

# ROUTE
# Every signal and clock net is routed again from a new global route, as in the first round,
# whose routes of the changed nets alone stopped in the detailed router (DRT-1231).
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "ECO nets: $unwired wires removed"
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 \
  -verbose 1 -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 51 "the ECO left nets unrouted"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# TIMING ON THE NEW ROUTE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach scene {WC BC} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_0_eco.spef
}
eco_report "after"
puts "ECO complete"
