read_db $::env(HONDO_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "FAIL pin_order: $message"
  incr ::failures
}

# SIGNAL PINS
# The edge is the die edge that the pin shape touches. A shape on two edges (a corner) or on none
# has no place in the order, so it stops the script.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    lappend shapes {*}[$bpin getBoxes]
  }
  if {[llength $shapes] != 1} {
    fail "$name has [llength $shapes] pin shapes, not one"
    continue
  }
  set shape [lindex $shapes 0]

  set edges {}
  if {[$shape yMax] == [$die yMax]} {
    lappend edges north
  }
  if {[$shape yMin] == [$die yMin]} {
    lappend edges south
  }
  if {[$shape xMin] == [$die xMin]} {
    lappend edges west
  }
  if {[$shape xMax] == [$die xMax]} {
    lappend edges east
  }
  if {[llength $edges] != 1} {
    fail "$name touches [expr {[llength $edges] ? [join $edges { and }] : {no die edge}}]"
    continue
  }

  set x [expr {(([$shape xMin] + [$shape xMax]) / 2.0 - [$die xMin]) / $dbu}]
  set y [expr {(([$shape yMin] + [$shape yMax]) / 2.0 - [$die yMin]) / $dbu}]
  set edge [lindex $edges 0]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list $edge $along [[$shape getTechLayer] getName] $x $y $name]
}

# ORDER ALONG EACH EDGE
set lines {}
foreach edge {north south west east} {
  set previous {}
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along layer x y name
    if {$previous ne {} && $along == [lindex $previous 1]} {
      fail "$name and [lindex $previous 5] share one place on the $edge edge"
    }
    lappend lines [format "%-6s %-4s %10.4f %10.4f  %s" $edge $layer $x $y $name]
    set previous $row
  }
  lappend lines ""
}
if {[llength $rows] == 0} {
  fail "no signal pins in $::env(HONDO_ODB)"
}
if {$failures} {
  exit 1
}

# WRITE
# The count closes the file, so a file that was cut short is seen as such.
set out [open $::env(HONDO_PINS_OUT).tmp w]
set source [string map [list "[pwd]/" ""] $::env(HONDO_ODB)]
puts $out "# written by scripts/write_pin_order.tcl from $source"
puts $out "# Signal pins by edge, west to east on the north and south edges and south to north on the"
puts $out "# west and east edges. X and Y are the centre of the pin shape in um from the die's lower left"
puts $out "# corner. The supply pins are not listed."
puts $out "#"
puts $out "# EDGE LAYER      X          Y      PIN"
puts $out [join $lines \n]
puts $out "pins [llength $rows]"
close $out
file rename -force $::env(HONDO_PINS_OUT).tmp $::env(HONDO_PINS_OUT)
puts "pin_order: [llength $rows] signal pins written to $::env(HONDO_PINS_OUT)"
