read_db $::env(HONDO_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL chains: $message"
  incr ::failures
}

# Scan inputs and scan outputs reached from a net through buffers and inverters, each with
# the number of inverters on the way.
proc next_stops {net} {
  set stops {}
  set open [list $net 0]
  set seen {}
  while {[llength $open]} {
    set open [lassign $open net inversions]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops $bterm $inversions
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $iterm $inversions
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend open [[$inst findITerm Y] getNet] $inversions
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend open [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
      }
    }
  }
  return $stops
}

# TRACE
# Every chain runs from scan_in[N] to scan_out[N] over the flops' SI and QN, through any repair
# buffers. Each flop inverts, so a chain inverts when its flops and inverters are odd in number.
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set chained 0
set chain_file [open $::env(HONDO_CHAINS) w]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set inversions 0
  while 1 {
    set stops [next_stops $net]
    if {[llength $stops] != 2} {
      fail "chain $chain after $length flops reaches [expr {[llength $stops] / 2}] scan inputs or outputs, not one: [lmap {stop count} $stops {expr {[string match *dbBTerm* $stop] ? [$stop getName] : "[[$stop getInst] getName]/[[$stop getMTerm] getName]"}}]"
      break
    }
    lassign $stops stop count
    incr inversions $count
    if {[string match *dbBTerm* $stop]} {
      if {[$stop getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$stop getName]"
      }
      break
    }
    incr length
    incr inversions
    set net [[[$stop getInst] findITerm QN] getNet]
  }
  puts "chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "upright"}]"
  puts $chain_file "$chain $length [expr {$inversions % 2}]"
  incr chained $length
}
close $chain_file
if {$chained != $flops} {
  fail "$chained of $flops scan flops are on a chain"
}

# NETLIST
# A bad input from tests/cases breaks the netlist after the chains were traced, and the shift
# simulation must see it.
if {[info exists ::env(HONDO_MUTATE)]} {
  source $::env(HONDO_MUTATE)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HONDO_NETLIST)
}

if {$failures} {
  exit 1
}
