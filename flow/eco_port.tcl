# PORT BUFFER ROUND WITH A ROUTE OF THE CHANGED NETS ONLY
# A round on a routed and filled layout: each input port of HONDO_ECO_PORT_BUFFERS gets a buffer
# of HONDO_ECO_PORT_BUFFER beside its pin, which then drives the port's old loads. Such a port's
# net ran far into the block, and a top that times the block through its Liberty views lumps that
# wire on its own driver, where the block's extracted timing sees the wire shield part of it
# (mk/views.mk, views-top). With the buffer at the pin, the port's net is a stub and the long
# wire lies inside the views' arcs. The Makefile copies the round before's 6_1_fill.odb, SDC and
# 6_final.spef into this variant as 5_eco_in.*, and flow/eco_route_changed.tcl legalizes and
# routes the changed cells only.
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
global_route -start_incremental -allow_congestion
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# PORT BUFFERS
# The buffer goes to the pin's centre, pulled into the core area; the legalizer then takes the
# nearest free site.
proc ::eco_box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set core [$block getCoreArea]
set port_pins {}
set index 0
foreach name $::env(HONDO_ECO_PORT_BUFFERS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    utl::error FLW 65 "HONDO_ECO_PORT_BUFFERS: $name is not an input port of the block"
  }
  lassign [eco_box_centre [[lindex [$bterm getBPins] 0] getBBox]] px py
  set net [get_nets $name]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    utl::error FLW 66 "port $name drives no cell pin"
  }
  set far 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [eco_box_centre [[$iterm getInst] getBBox]] x y
    set far [expr {max($far, (abs($x - $px) + abs($y - $py)) / $dbu)}]
  }
  set x [expr {min(max($px, [$core xMin]), [$core xMax]) / $dbu}]
  set y [expr {min(max($py, [$core yMin]), [$core yMax]) / $dbu}]
  insert_buffer -buffer_cell $::env(HONDO_ECO_PORT_BUFFER) -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name $::env(FLOW_VARIANT)_port_$index \
    -net_name $::env(FLOW_VARIANT)_port_net_$index
  puts [format "ECO port %s: %d loads, the farthest %.1f um from the pin, buffer at (%.1f, %.1f) um" \
    $name [llength $loads] $far $x $y]
  dict set port_pins $name [list $bterm $px $py]
  incr index
}
puts "ECO port buffers: $index"

# After legalization each port's net must hold only its new buffer, within HONDO_ECO_PORT_REACH
# um of the pin (cell centre to pin centre, Manhattan).
proc ::eco_after_placement {} {
  dict for {name entry} $::port_pins {
    lassign $entry bterm px py
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
      utl::error FLW 67 "port $name drives [llength $iterms] cell pins after its buffer, not one"
    }
    set inst [[lindex $iterms 0] getInst]
    lassign [eco_box_centre [$inst getBBox]] x y
    set reach [expr {(abs($x - $px) + abs($y - $py)) / $::dbu}]
    puts [format "ECO port %s: buffer %s %.1f um from the pin" $name [$inst getName] $reach]
    if {$reach > $::env(HONDO_ECO_PORT_REACH)} {
      utl::error FLW 64 [format "port %s: its buffer stands %.1f um from the pin, over %s um" \
        $name $reach $::env(HONDO_ECO_PORT_REACH)]
    }
  }
}

source $::env(HONDO_ECO_ROUTE_SCRIPT)

# The port's net and the buffer's output net, with the extracted parasitics. report_net takes a
# net's name, not its object.
dict for {name entry} $port_pins {
  set bterm [lindex $entry 0]
  report_net -digits 2 $name
  set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
  report_net -digits 2 [[[$inst getFirstOutput] getNet] getName]
}
puts "ECO complete"
