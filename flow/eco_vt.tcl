# TIMING ECO ROUND BY THRESHOLD-VOLTAGE SWAPS: THE CHOICE
# A setup round on a routed and filled layout that changes only the threshold voltage of cells.
# In the kit the L, R and SL flavours of a cell share its size and its pins, so a swap in place
# leaves the placement, the fill and every wire as they were: no legalization and no new route,
# only a new extraction, final report and GDS. The Makefile copies the round before's
# 6_1_fill.odb and 6_final.spef into this variant as 5_eco_in.*, with the SDC of the round's
# period.
#
# This session only chooses the swaps, and writes them to eco_swaps.txt; flow/eco_vt_apply.tcl
# makes them on a fresh copy of the database. In this session the repair's swaps take the wires
# off every net of a swapped cell (round 3's first try: five nets left open, found by sign-off's
# lvs), so its database is never written.
#
# Hold is not repaired here, since a hold cell needs a site and a route: the round reports the
# hold slack after the swaps, and the run's sign-off judges it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
foreach scene {WC BC} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_eco_in.spef
}
# The extracted parasitics stay on every net; a net that the repair changes would be estimated.
est::set_parasitics_src placement
set block [ord::get_db_block]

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

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# A swap marks the cell's nets for the global router, which has no nets loaded in a session that
# has not routed: the swap then stops with a segmentation fault in GlobalRouter::addDirtyNet
# (seen in a trial of this round). Starting an incremental global route loads them. It is never
# ended: this session's database is not written.
global_route -start_incremental
# HONDO_ECO_MOVES replaces the swap only for the bad input of 'make eco-vt-bad', a size-up, which
# the check below must stop.
set moves [expr {[info exists ::env(HONDO_ECO_MOVES)] ? $::env(HONDO_ECO_MOVES) : "vt_swap"}]
repair_timing -setup -setup_margin $::env(HONDO_ECO_SETUP_MARGIN) -sequence $moves \
  -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering -skip_size_down \
  -repair_tns 100

# Every change must be a swap between flavours of one cell: the same name before the flavour
# suffix, the same size. Anything else would need placement and routing, which this round has not.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 55 "the round added $name, which this round cannot place"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {} new_cell
  if {$old_cell ne $new_cell || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 56 "$name went from [$old getName] to [$new getName], not a swap of flavour"
  }
  puts "ECO swap $name: [$old getName] to [$new getName]"
  incr swapped
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 57 "the round removed cells"
}
puts "ECO cells: $swapped swapped of [dict size $before]"
set fh [open $::env(RESULTS_DIR)/eco_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [$inst getMaster]} {
    puts $fh [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $fh
# The slack that the repair estimated; the apply step times the swapped layout again.
eco_report "estimated"
puts "ECO swaps chosen"
