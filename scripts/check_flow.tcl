source scripts/load_placed.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::failures
}

if {[info exists ::env(HONDO_MUTATE)]} {
  source $::env(HONDO_MUTATE)
}

# CONSTRAINTS MATCH
# Every object query in the SDC must find something, so a renamed port or register cannot drop a
# constraint without notice.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command hondo_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [hondo_COMMAND {*}$args]
    if {![llength $found]} {
      fail sdc "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(HONDO_SDC)} message]} {
  fail sdc "$::env(HONDO_SDC): $message"
}

# CONSTRAINED ENDPOINTS
# check_setup must be clean, except for the asynchronous reset pins, which a set_max_delay bounds
# without an input delay, and the synchronizer inputs that only they reach. In shift the clock gates'
# test pins are held at 1, which OpenSTA takes as a stopped clock, so that mode is left to signoff.
set bounded {rst_core_n rst_reg_n}
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set kind ""
foreach line [split $report \n] {
  if {[regexp {^Warning: (.*)$} $line -> kind]} {
    continue
  }
  set item [string trim $line]
  if {$item eq "" || ![info exists ::env(HONDO_ENDPOINTS)]} {
    continue
  }
  if {[string match *set_input_delay* $kind] && $item in $bounded} {
    continue
  }
  set pins [hondo_get_pins -quiet $item]
  if {[string match *unconstrained* $kind] && [llength $pins]} {
    set free 0
    foreach start [get_fanin -to $pins -startpoints_only] {
      if {[get_full_name $start] ni $bounded} {
        set free 1
      }
    }
    if {!$free} {
      continue
    }
  }
  fail constrained "$kind $item"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail macro "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }

  # On the site grid, and with its M4 pins on the M4 tracks.
  if {([$box xMin] - [$core xMin]) % $site || [$box yMin] % $track} {
    fail macro "$name at [$box xMin] [$box yMin] is off the placement grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin] && [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} {
      fail macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != 12} {
  fail macro "[llength $macros] SRAMs placed, 12 expected"
}

# SUPPLY
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells are not on their rows before detailed placement, so the grid is checked as a floorplan and
# each SRAM by the vias that join its M4 rails to the grid.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail supply "$net: $message"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {[[$via getBottomLayer] getName] eq "M4" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {!$vias} {
      fail supply "[$inst getName] has no via from its $net rails to the grid"
    }
  }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: $::env(HONDO_SDC) matches, [expr {[info exists ::env(HONDO_ENDPOINTS)] ? "endpoints constrained, " : ""}]macros legal, supplies connected"
