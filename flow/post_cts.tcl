# BUILT TREE
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late rising clk_core arrival at a pin, at the slow corner, in ps.
proc ::tree_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ WC \S+ clk_core \^ \(clock prop} [$path tag]]} {
      set arrival [expr {[sta::time_sta_ui [$path arrival]]}]
    }
  }
  $paths finish
  return $arrival
}

# SRAM CLOCKS
# Each SRAM gate goes on the clk_core branch nearby whose arrival puts its SRAM pins closest to
# HONDO_SRAM_CLOCK_LEAD before the mean register arrival. The gate's own delay is first guessed
# and then measured, and the choice is made again with the measured delay.
set block [ord::get_db_block]
set register_mean [mean_clock_arrival clk_core WC]
set sram_target [expr {$register_mean - $::env(HONDO_SRAM_CLOCK_LEAD)}]
puts [format "clk_core mean register arrival %.1f ps, SRAM target %.1f ps" $register_mean $sram_target]

set branches {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_clk_core [$inst getName]]} {
    lappend branches $inst [tree_arrival "[$inst getName]/Y"]
  }
}

set search_radius 40.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_delay {}
set chosen {}
foreach gate $::sram_clock_gates {
  dict set gate_delay $gate 100.0
  dict set chosen $gate ""
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach gate $::sram_clock_gates {
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    foreach {branch arrival} $branches {
      lassign [$branch getLocation] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$distance > $search_radius || $arrival eq ""} {
        continue
      }
      set error [expr {abs($arrival + [dict get $gate_delay $gate] - $sram_target)}]
      if {$best eq "" || $error < $best_error} {
        set best $branch
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::error FLW 40 "no clk_core branch within $search_radius um of [$gate getName]"
    }
    if {$best ne [dict get $chosen $gate]} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [[$best findITerm Y] getNet]
      dict set chosen $gate $best
    }
  }
  estimate_parasitics -placement
  foreach gate $::sram_clock_gates {
    set total 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set total [expr {$total + [tree_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
        incr count
      }
    }
    set sram_arrival [expr {$total / $count}]
    set branch [dict get $chosen $gate]
    dict set gate_delay $gate [expr {$sram_arrival - [tree_arrival "[$branch getName]/Y"]}]
    if {$pass} {
      puts [format "%s on %s: SRAM clock %.1f ps, %.1f ps before the register mean" \
        [$gate getName] [$branch getName] $sram_arrival [expr {$register_mean - $sram_arrival}]]
    }
  }
}

source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl

# ELECTRICAL REPAIR AFTER THE REORDER
# The reorder gives flops new scan neighbours after the placement's last electrical repair. In run 2
# an L2 stage A output that also fed a distant scan input reached 462 ps of slew against 320.
estimate_parasitics -placement
repair_design_helper

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean arrival of the finished tree, so the constraints are read
# again here, once, before timing is repaired. A second reading would replace delays that have a
# reference pin, which OpenSTA does not survive.
source $::env(HONDO_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
