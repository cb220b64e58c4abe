read_db $::env(HONDO_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::failures
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# FLOW SETTINGS
# The outline and band figures come from the outline script, the layers from the flow's settings.
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $file
  return $settings
}
dict for {name value} [read_settings $::env(HONDO_OUTLINE_MK)] {
  set ::env($name) $value
}
set settings [read_settings $::env(HONDO_CONFIG)]
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail layers "signals are routed on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}

if {[info exists ::env(HONDO_MUTATE)]} {
  source $::env(HONDO_MUTATE)
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width / $die_height - 1.5) > 0.02} {
  fail outline [format "die %.2f x %.2f um is not 3:2 with the long edges north and south" $die_width $die_height]
}

set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {$::env(HONDO_UTILIZATION) != 0.52 || $utilization < 0.50 || $utilization > 0.56} {
  fail utilization [format "%.3f of the core, from a target of %s" $utilization $::env(HONDO_UTILIZATION)]
}

# COLUMN BAND
# The stack of two SRAMs and a halo at each end must fit between the north and south bands
# (DR-10), or else the pairs stand side by side.
set halo $::env(HONDO_MACRO_HALO)
set bottom $::env(HONDO_BAND_BOTTOM)
set top $::env(HONDO_BAND_TOP)
set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set room [expr {[um [$core dy]] - $::env(HONDO_NORTH_LEAST) - $::env(HONDO_SOUTH_BAND)}]
set style [expr {$room >= 2 * $macro_height + 2 * $halo ? "stacked" : "paired"}]
if {$style ne $::env(HONDO_MACRO_STYLE)} {
  fail band [format "%.2f um between the bands calls for %s SRAMs, the floorplan has %s" $room $style $::env(HONDO_MACRO_STYLE)]
}
set needed [expr {($style eq "stacked" ? 2 : 1) * $macro_height + 2 * $halo}]
if {$top - $bottom < $needed - 0.01} {
  fail band [format "the column band is %.2f um, %.2f um needed" [expr {$top - $bottom}] $needed]
}

# MACROS
# Each column holds its engine's two SRAMs with their pins facing the column's channel, and a halo
# without rows around them.
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {(\d+)} $name -> engine
  set left [expr {$::env(HONDO_COLUMN_X0) + $engine * $::env(HONDO_COLUMN_WIDTH)}]
  set right [expr {$left + $::env(HONDO_COLUMN_WIDTH)}]
  set orient [$inst getOrient]
  if {$style eq "stacked" || [string match *high_half $name]} {
    set wanted R0
  } else {
    set wanted MY
  }
  if {$orient ne $wanted} {
    fail orientation "$name is $orient, $wanted wanted"
  }
  if {[um [$box xMin]] < $left - 0.01 || [um [$box xMax]] > $right + 0.01} {
    fail column "$name is outside column $engine"
  }
  if {[um [$box yMin]] < $bottom + $halo - 0.01 || [um [$box yMax]] > $top - $halo + 0.01} {
    fail band "$name is outside the column band and its halos"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set gap_x [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax])}]
    set gap_y [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax])}]
    if {$gap_x < round($halo * $dbu) - 1 && $gap_y < 0} {
      fail halo "row [$row getName] comes within $halo um of $name"
    }
  }
}
if {$style eq "stacked"} {
  set channel [expr {$::env(HONDO_COLUMN_WIDTH) - $macro_width}]
  if {$channel < 18.0} {
    fail column [format "the channel beside the SRAMs is %.2f um" $channel]
  }
}

# PINS
# Every port lies on the edge and layer that the pin-order file gives, in its order.
source $::env(HONDO_PIN_ORDER_TCL)
set seen 0
foreach line [read_pin_order $::env(HONDO_PIN_ORDER) $die_width $die_height] {
  lassign $line edge from to layers pins
  set previous -1
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      fail pins "$pin is not a port"
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set shape [lindex [$bpin getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    switch $edge {
      north {set on [expr {[$shape yMax] == [$die yMax]}]; set along [$shape xMin]}
      south {set on [expr {[$shape yMin] == [$die yMin]}]; set along [$shape xMin]}
      west {set on [expr {[$shape xMin] == [$die xMin]}]; set along [$shape yMin]}
      east {set on [expr {[$shape xMax] == [$die xMax]}]; set along [$shape yMin]}
    }
    if {!$on} {
      fail pins "$pin is not on the $edge edge"
    }
    if {$layer ni $layers} {
      fail pins "$pin is on $layer, not on [join $layers { or }]"
    }
    if {$along <= $previous} {
      fail pins "$pin is out of order on the $edge edge"
    }
    if {[um $along] < $from - 0.1 || [um $along] > $to + 0.1} {
      fail pins "$pin lies outside its span of the $edge edge"
    }
    set previous $along
    incr seen
  }
}
if {$seen != [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]} {
  fail pins "$seen ports in the pin order, [llength [$block getBTerms]] in the block"
}

# SCAN CHAINS
# Each chain runs from scan_in through scan inputs to scan_out on one clock, and every flop is on
# exactly one chain.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc through_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    fail chains "[$inst getName] is not a scan flop"
  }
}
set stitched {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [through_buffer [[$block findBTerm scan_in\[$chain\]] getNet]]
  set clocks {}
  set last ""
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $stitched [$next getName]]} {
      fail chains "[$next getName] is on two chains"
      break
    }
    dict set stitched [$next getName] $chain
    dict set clocks [clock_root [[$next findITerm CLK] getNet]] 1
    set last $next
    set net [[$next findITerm QN] getNet]
    incr length
  }
  set ends 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      set ends 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach bterm [[[[$iterm getInst] findITerm Y] getNet] getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ends 1
        }
      }
    }
  }
  if {!$ends} {
    fail chains "chain $chain does not reach scan_out\[$chain\]"
  }
  set wanted [expr {$chain == 15 ? "clk_reg" : "clk_core"}]
  if {[dict keys $clocks] ne $wanted} {
    fail chains "chain $chain is clocked by [dict keys $clocks], not $wanted alone"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    fail chains "chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {!$length} {
    fail chains "chain $chain is empty"
  }
}
if {[dict size $stitched] != $scan_flops} {
  fail chains "[dict size $stitched] of $scan_flops scan flops are on a chain"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts [format "check_floorplan: %.2f x %.2f um, utilization %.3f, %s SRAMs, %d pins, %d flops on 16 chains" \
  $die_width $die_height $utilization $style $seen $scan_flops]
