# The unit of an instance from its path without the escapes. The first pattern that matches wins.
proc unit_of {name units} {
  set plain [string map {\\ {}} $name]
  foreach {unit patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        return $unit
      }
    }
  }
  return ""
}

# Registers and named cells keep their unit's path. ABC's gates lose it, so each takes the unit that
# most of its neighbours have, over nets of modest fanout, until no more can be placed.
proc label_units {block units} {
  set unit {}
  set open {}
  foreach inst [$block getInsts] {
    set found [unit_of [$inst getName] $units]
    if {$found ne ""} {
      dict set unit $inst $found
    } elseif {![[$inst getMaster] isBlock]} {
      lappend open $inst
    }
  }
  while {[llength $open]} {
    set still {}
    set placed {}
    foreach inst $open {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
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
        lappend placed $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
      } else {
        lappend still $inst
      }
    }
    if {![llength $placed]} {
      break
    }
    dict for {inst found} $placed {
      dict set unit $inst $found
    }
    set open $still
  }
  return $unit
}
