set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

source $::env(PROJECT_ROOT)/flow/pin_order.tcl

# Tracks of a layer across the edge: offset and pitch from the routing grid.
proc track_grid {layer vertical} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

# PLACE
set placed {}
foreach line [read_pin_order $::env(HONDO_PIN_ORDER) $die_width $die_height] {
  lassign $line edge from to layers pins
  set vertical [expr {$edge in {north south}}]
  set step [expr {($to - $from) / [llength $pins]}]

  set grids {}
  foreach layer $layers {
    dict set grids $layer [track_grid $layer $vertical]
  }

  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 10 "pin order names $pin, which is not a port"
    }
    if {[dict exists $placed $pin]} {
      utl::error FLW 11 "pin order names $pin twice"
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $grids $layer] origin pitch
    set pitch [expr {$pitch / double($dbu)}]
    set origin [expr {$origin / double($dbu)}]

    # Neighbours on one layer must keep a free track between them after snapping.
    if {[llength $layers] * $step < 2 * $pitch} {
      utl::error FLW 12 "$edge span for $pin is too short: [format %.3f $step] um a pin on $layer"
    }
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + $pitch * round(($along - $origin) / $pitch)}]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      north {
        set location [list $along $die_height]
        set size [list $width 0.4]
      }
      south {
        set location [list $along 0]
        set size [list $width 0.4]
      }
      west {
        set location [list 0 $along]
        set size [list 0.4 $width]
      }
      east {
        set location [list $die_width $along]
        set size [list 0.4 $width]
      }
      default {
        utl::error FLW 13 "unknown edge $edge"
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $pin $edge
    incr index
  }
}

# Every port must be in the pin order.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 14 "port [$bterm getName] is missing from the pin order"
  }
}
puts "placed [dict size $placed] pins from $::env(HONDO_PIN_ORDER)"
