read_db $::env(HONDO_SYNTH_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SETTINGS
set utilization 0.52
set aspect 1.5
set margin 2.16                 ;# a multiple of the row, the site and the M4 pitch
set site_width 0.054
set row_height 0.27
set column_count 6
set column_clear 6.0            ;# least room west and east of the outer columns
set macro_halo 2.0
set band_fill 0.60              ;# placement density that the bands are sized for
set track_supply 18.0           ;# half of the 20.8 + 15.6 tracks per um on M4 and M6

proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

source [file dirname [info script]]/units.tcl

# UNITS
set units {
  north {input_stage.* lane0.* lane1.* bridge.* regs.* core_reset_sync.* reg_reset_sync.*}
  south {column*.slice.output_stage.*}
  column {column*.* throttle.*}
  l2 {l2_pipe.*}
}
set unit [label_units $block $units]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set unit_area {north 0.0 south 0.0 column 0.0 l2 0.0}
set macro_master ""
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_master $master
    continue
  }

  # Each DFFHQNxN becomes an SDFHxN of the same drive before the floorplan.
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    incr flop_count
  } elseif {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    set scan_master [[$inst getDb] findMaster SDFH${drive}_$flavor]
    set area [area_of $scan_master]
    set scan_area [expr {$scan_area + $area - [area_of $master]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $unit $inst]} {
    set found [dict get $unit $inst]
    dict set unit_area $found [expr {[dict get $unit_area $found] + $area}]
  }
}
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# OUTLINE
# The die is 3:2 and the core inside the margin holds the cells at the target utilization:
# (W - 2m)(W / 1.5 - 2m) = A, solved for W.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * (1.0 + 1.0 / $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 / $aspect * $c)) / (2.0 / $aspect)}]
set core_width [expr {$site_width * ceil(($die_width - 2 * $margin) / $site_width)}]
set core_height [expr {$row_height * ceil(($die_width / $aspect - 2 * $margin) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# NORTH AND SOUTH BANDS
# The north band holds the input, both lanes and the register port, and carries the wires from
# B2 to the column heads. Each such net runs along the band on M4 or M6 to its column.
set crossing 0
foreach net [$block getNets] {
  set north 0
  set column 0
  foreach iterm [$net getITerms] {
    set found [expr {[dict exists $unit [$iterm getInst]] ? [dict get $unit [$iterm getInst]] : ""}]
    if {$found eq "north"} {
      set north 1
    } elseif {$found in {column south}} {
      set column 1
    }
  }
  if {$north && $column} {
    incr crossing
  }
}
set north_by_area [expr {[dict get $unit_area north] / ($core_width * $band_fill)}]
set north_by_wires [expr {$crossing / $track_supply}]
set north_least [expr {2.16 * ceil(max($north_by_area, $north_by_wires) / 2.16)}]
set north_band $north_least
set south_band [expr {2.16 * ceil(max([dict get $unit_area south] / ($core_width * $band_fill), 10.0) / 2.16)}]

# COLUMN BAND
# Two SRAMs stacked need 2 x 33.6 um and a halo at each end. When the outline is too short for that
# the pairs go side by side, pins facing a shared channel, and the north band takes the rest.
set column_band [expr {$core_height - $north_band - $south_band}]
set stack_height [expr {2 * $macro_height + 2 * $macro_halo}]
set pair_height [expr {$macro_height + 2 * $macro_halo}]
if {$column_band >= $stack_height} {
  set macro_style stacked
} else {
  set macro_style paired
  set column_band [expr {2.16 * ceil($pair_height / 2.16)}]
  set north_band [expr {$core_height - $south_band - $column_band}]
}

# The L2 stages stand in strips west and east of the columns, over the SRAM band, each holding
# half the bus's registers.
set column_clear [expr {max($column_clear, [dict get $unit_area l2] / 2.0 / ($column_band * $band_fill) + $macro_halo)}]
set column_width [expr {($core_width - 2 * $column_clear) / $column_count}]
set band_bottom [expr {$margin + $south_band}]
set band_top [expr {$band_bottom + $column_band}]

# REPORT
dict for {name area} $unit_area {
  puts [format "%-7s %8.1f um2" $name $area]
}
puts [format "cells %.1f um2 (scan %.1f um2 for %d flops), macros %.1f um2" $cell_area $scan_area $flop_count $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.3f" $die_width $die_height $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "north band %.2f um (area %.2f, %d wires %.2f), south band %.2f um, column band %.2f um, %s" \
  $north_band $north_by_area $crossing $north_by_wires $south_band $column_band $macro_style]

set out [open $::env(HONDO_OUTLINE_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $out "export HONDO_UTILIZATION = $utilization"
puts $out [format "export HONDO_CELL_AREA = %.1f" $cell_area]
puts $out "export HONDO_MACRO_STYLE = $macro_style"
puts $out "export HONDO_MACRO_HALO = $macro_halo"
puts $out [format "export HONDO_COLUMN_X0 = %.3f" [expr {$margin + $column_clear}]]
puts $out [format "export HONDO_COLUMN_WIDTH = %.3f" $column_width]
puts $out [format "export HONDO_BAND_BOTTOM = %.3f" $band_bottom]
puts $out [format "export HONDO_BAND_TOP = %.3f" $band_top]
puts $out [format "export HONDO_NORTH_BAND = %.3f" $north_band]
puts $out [format "export HONDO_SOUTH_BAND = %.3f" $south_band]
puts $out [format "export HONDO_NORTH_LEAST = %.3f" $north_least]
puts $out [format "export HONDO_LANE_BAND = %.3f" [expr {2.16 * ceil($north_by_area / 2.16)}]]
close $out
