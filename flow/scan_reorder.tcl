# SCAN ORDER BY CLOCK LEAF
# Chains were stitched by placement before the tree existed, so neighbours on a chain often hang on
# different leaves, and each such shift path needs hold buffers against the clock skew between
# them. Within every chain the flops are put in order of their leaf, so that most shift paths share
# their whole clock path. The first and last flop of each chain and the chain's flops stay as
# they are, so the ports and the chain lengths do not change.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The flop whose scan input a net reaches through buffers, or "" at the chain's end.
proc ::next_scan_flop {net} {
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend open [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc ::distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
  set flops {}
  set flop [next_scan_flop [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_scan_flop [[$flop findITerm QN] getNet]]
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # Leaves and their centres
  set leaves {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [$flop getLocation] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  # Nearest leaf next, and within a leaf the nearest flop next
  set order [list $first]
  set here [$first getLocation]
  while {[dict size $leaves]} {
    set best ""
    dict for {leaf centre} $centres {
      set gap [distance $here $centre]
      if {$best eq "" || $gap < $best_gap} {
        set best $leaf
        set best_gap $gap
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    dict unset centres $best
    while {[llength $members]} {
      set pick 0
      set pick_gap ""
      for {set index 0} {$index < [llength $members]} {incr index} {
        set gap [distance $here [[lindex $members $index] getLocation]]
        if {$pick_gap eq "" || $gap < $pick_gap} {
          set pick $index
          set pick_gap $gap
        }
      }
      set flop [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend order $flop
      set here [$flop getLocation]
    }
  }
  lappend order $last

  # Restitch from the second flop on
  set previous $first
  foreach flop [lrange $order 1 end] {
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$previous getName]_scan]
      [$previous findITerm QN] connect $net
    }
    if {[[$flop findITerm SI] getNet] ne $net} {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $net
      incr moved
    }
    set previous $flop
  }
}

# LOOSE ENDS
# Buffers and scan nets left without a load are removed.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    } elseif {[string match *_scan [$net getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
    }
  }
}
puts "scan order by clock leaf: $moved scan inputs moved, $removed buffers removed"
