read_db $::env(HONDO_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source [file dirname [info script]]/../flow/units.tcl

proc microns {args} {
  lmap value $args {format %.3f [expr {$value / double($::dbu)}]}
}

# UNITS
# Each engine's output stage is kept apart from the rest of its column, unlike the floorplan's list.
# Clock tree cells come first because their names carry the path of the gate they drive.
set units {
  clock {clkbuf_* clkload* delaybuf_*}
  input {input_stage.*}
  lane0 {lane0.*}
  lane1 {lane1.*}
  port {bridge.* regs.* core_reset_sync.* reg_reset_sync.*}
  throttle {throttle.*}
  l2_stage_a {l2_pipe.*stage_a*}
  l2_stage_b {l2_pipe.*stage_b*}
}
for {set engine 0} {$engine < 6} {incr engine} {
  lappend units output$engine [list column?$engine?.slice.output_stage.*]
  lappend units engine$engine [list column?$engine?.*]
}
set unit [label_units $block $units]
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP}

# WIDE NET BUFFERS
# The labelling skips nets of more than 32 pins, so a buffer between two wide nets (an enable or
# a stall flag tree) gets no vote. Here it takes the unit that most cells on its nets have.
set wide {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $unit $inst] || [$master isBlock] || [$master getType] in $physical_types} {
    continue
  }
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $unit $neighbour]} {
        dict incr votes [dict get $unit $neighbour]
      }
    }
  }
  if {[dict size $votes]} {
    lappend wide $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  }
}
dict for {inst found} $wide {
  dict set unit $inst $found
}

# MAP FILE
set out [open $::env(HONDO_MAP) w]
set die [$block getDieArea]
puts $out "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"

set cells 0
set macros 0
set unplaced 0
set unlabelled {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    puts $out "macro [string map {\\ {}} [$inst getName]] $corners"
    incr macros
    continue
  }
  if {[$master getType] in $physical_types} {
    set found physical
  } elseif {[dict exists $unit $inst]} {
    set found [dict get $unit $inst]
  } else {
    set found unlabelled
    lappend unlabelled [$inst getName]
  }
  puts $out "cell $found $corners"
  incr cells
}

# Power pins are left out.
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      incr pins
    }
  }
}

puts $out "end cells $cells macros $macros pins $pins unplaced $unplaced unlabelled [llength $unlabelled]"
close $out

puts "unit map: $cells cells, $macros macros, $pins pin shapes, $unplaced unplaced"
puts "unlabelled logic cells: [llength $unlabelled] [lrange $unlabelled 0 9]"
