source $::env(PROJECT_ROOT)/flow/units.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2.0}]
set bottom $::env(HONDO_BAND_BOTTOM)
set top $::env(HONDO_BAND_TOP)
set lanes [expr {$core_top - $::env(HONDO_LANE_BAND)}]
set halo $::env(HONDO_MACRO_HALO)
set x0 $::env(HONDO_COLUMN_X0)
set width $::env(HONDO_COLUMN_WIDTH)
set x6 [expr {$x0 + 6 * $width}]

# GUIDE BOXES
# Left, bottom, right and top in um, by unit.
set boxes [dict create \
  l2_stage_a [list $core_left $bottom [expr {$x0 - $halo}] $top] \
  l2_stage_b [list [expr {$x6 + $halo}] $bottom $core_right $top] \
  input [list $core_left $lanes $core_right $core_top] \
  lane0 [list $core_left $lanes $middle $core_top] \
  lane1 [list $middle $lanes $core_right $core_top] \
  port [list [expr {$core_right - 2 * $width}] $lanes $core_right $core_top] \
  throttle [list [expr {$middle - $width}] $top [expr {$middle + $width}] $lanes]]
for {set engine 0} {$engine < 6} {incr engine} {
  set left [expr {$x0 + $engine * $width}]
  dict set boxes engine$engine [list $left $core_bottom [expr {$left + $width}] $lanes]
}

# UNITS
set units {
  l2_stage_a {l2_pipe.*stage_a*}
  l2_stage_b {l2_pipe.*stage_b*}
  input {input_stage.*}
  lane0 {lane0.*}
  lane1 {lane1.*}
  port {bridge.* regs.* core_reset_sync.* reg_reset_sync.*}
  throttle {throttle.*}
  engine0 {column?0?.*}
  engine1 {column?1?.*}
  engine2 {column?2?.*}
  engine3 {column?3?.*}
  engine4 {column?4?.*}
  engine5 {column?5?.*}
}
set unit [label_units $block $units]

# L2 FENCES
# The L2 stages hold registers and clock gates only, so each is fenced into its strip beside the
# columns. A fence keeps every other cell out, which is why the units with logic are not fenced.
foreach stage {l2_stage_a l2_stage_b} {
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType INCLUSIVE
  lassign [lmap value [dict get $boxes $stage] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $stage]
  dict for {inst found} $unit {
    if {$found eq $stage} {
      $group addInst $inst
    }
  }
}

# SEEDS
# Global placement starts from these places instead of the centre, so every unit begins inside its
# own box and cells without a unit begin anywhere in the core.
expr {srand(7)}
set counts {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set found [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : ""}]
  if {[dict exists $boxes $found]} {
    lassign [dict get $boxes $found] x1 y1 x2 y2
  } else {
    lassign [list $core_left $core_bottom $core_right $core_top] x1 y1 x2 y2
  }
  set x [expr {$x1 + rand() * ($x2 - $x1)}]
  set y [expr {$y1 + rand() * ($y2 - $y1)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict incr counts [expr {$found eq "" ? "core" : $found}]
}
dict for {found count} $counts {
  puts [format "guide %-10s %6d cells in %s" $found $count [expr {[dict exists $boxes $found] ? [dict get $boxes $found] : "the core"}]]
}
