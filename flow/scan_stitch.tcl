set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(HONDO_SCAN_CHAINS)

# The clock port behind a flop, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Input buffer or port net that a chain starts from.
proc chain_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Hand the output port (or its port buffer) over to the last flop, and drop the tie cell that drove it.
proc chain_sink {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  set sink $bterm
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set sink [$inst findITerm A]
      set old [$sink getNet]
    }
  }
  $sink disconnect
  $sink connect $net
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old
  }
}

# SCAN FLOPS BY CLOCK
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  switch $root {
    clk_core {lappend core_flops $entry}
    clk_reg {lappend reg_flops $entry}
    default {utl::error FLW 30 "[$inst getName] is clocked from '$root'"}
  }
}

# ORDER BY PLACEMENT
# Chains 0 to 14 take equal shares of the clk_core flops in strips from west to east, and chain 15
# takes the clk_reg flops. Each chain runs down its strip in rows of 5.4 um, turning at each row.
proc snake {flops} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / 5.4)}] $flop
  }
  set order {}
  set turn 0
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {$turn} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set turn [expr {!$turn}]
  }
  return $order
}

set chains {}
set core_flops [lsort -real -index 1 $core_flops]
set core_chains [expr {$chain_count - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [snake [lrange $core_flops $first $last]]
}
lappend chains [snake $reg_flops]

# STITCH
# A chain must not end on the first stage of a synchronizer, where scan_out would add a second
# load to a metastable node, so the last flop that is not one moves to the end.
set index 0
foreach chain $chains {
  set names [lmap flop $chain {lindex $flop 0}]
  set last [lindex [lsearch -all -not -glob $names *first_stage*] end]
  set names [concat [lreplace $names $last $last] [list [lindex $names $last]]]

  set net [chain_source scan_in\[$index\]]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_scan]
      $output connect $net
    }
  }
  chain_sink scan_out\[$index\] $net
  puts "chain $index: [llength $names] flops, from [lindex $names 0] to [lindex $names end]"
  incr index
}

# SCAN PORT BUFFERS
# The scan inputs and the scan enable had no load in the RTL when the flow buffered the ports, so
# each port that now reaches a flop directly gets its input buffer here, beside its pin. Without it
# sign-off finds a port that switches with no buffer (run 2: scan_in[11] to [15] and scan_en).
set port_buffers 0
set scan_ports [list scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend scan_ports scan_in\[$chain\]
}
foreach port $scan_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max($pin_y, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  # The buffer is made in the database itself: the resizer's insert_buffer stops here with
  # EST-0104, since the placement parasitics are already estimated.
  set name [string map {[ _ ] _} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_port_buffer]
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  incr port_buffers
}
puts "scan port buffers: $port_buffers"
foreach port $scan_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 31 "$port still reaches [[$iterm getInst] getName] with no buffer"
    }
  }
}

# SUPPLIES
# Port buffers came in after the power grid, so their supply pins join it here.
global_connect
