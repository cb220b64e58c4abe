# ECO ON THE ROUTED DATABASE
# One round of electrical and timing repair on the routed and filled layout, timed with the
# parasitics extracted from it, and an incremental route of what changed. 'make eco' runs it in the
# flow variant 'eco' from a copy of the base variant's final database, and the flow's own final
# report and GDS stages then go on from the 6_1_fill.odb that it writes.
#
# Cells that the repair does not touch are locked while the new and resized cells are legalized,
# so only those move. Buffer removal and pin swaps are left out, so every changed net has a new or
# resized cell on it, and exactly those nets lose their wires before the detailed route. The
# supply grid is built again first, with smaller via stacks (flow/eco_pdn.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
foreach scene {WC BC} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_eco_in.spef
}
set block [ord::get_db_block]

proc ::eco_report {label} {
  puts "ECO $label"
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  puts "max slew violation count [sta::max_slew_violation_count]"
  puts "max cap violation count [sta::max_capacitance_violation_count]"
}
eco_report "before"

# SUPPLY VIA STACKS
# The grid is ripped up and built again with the via stacks of flow/eco_pdn.tcl, whose landing
# pads meet the deck's maximum width on M6 and M7.
source $::env(PROJECT_ROOT)/flow/eco_pdn.tcl
pdngen -ripup
source $::env(PROJECT_ROOT)/flow/eco_pdn.tcl
pdngen

# REPAIR
# Electrical limits first, then setup and hold with small margins: the layout is timed again from
# a fresh extraction after the route. The cells are listed once the fill is gone.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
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

# NETS TO ROUTE AGAIN
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO nets: [dict size $touched] touched, $unwired wires removed"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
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
# Extracted again, so that the log shows what the final report will read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach scene {WC BC} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_0_eco.spef
}
eco_report "after"
puts "ECO complete"
