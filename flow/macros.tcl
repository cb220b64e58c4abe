set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FIND THE SRAMS
# Every fakeregfile belongs to the engine whose index comes first in its instance path.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> engine]} {
    utl::error FLW 1 "no engine index in [$inst getName]"
  }
  dict lappend macros $engine [$inst getName]
}
if {[dict size $macros] != 6} {
  utl::error FLW 2 "expected six engines with SRAMs, found [dict size $macros]"
}

# PLACE BY COLUMN
# Stacked: both SRAMs at the east side of the column, R0, pins facing west into the column's
# channel. Paired: low word MY at the west side, high word R0 at the east side, pins facing the
# channel between them.
set x0 $::env(HONDO_COLUMN_X0)
set width $::env(HONDO_COLUMN_WIDTH)
set bottom $::env(HONDO_BAND_BOTTOM)
set top $::env(HONDO_BAND_TOP)
set margin [lindex $::env(CORE_AREA) 0]
set style $::env(HONDO_MACRO_STYLE)

set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Rows are 0.27 um and M4 tracks 0.048 um, so the lowest SRAM sits on a 2.16 um step above the core
# edge to keep its pins on track.
proc snap_y {y margin} {
  expr {$margin + 2.16 * round(($y - $margin) / 2.16)}
}
proc snap_x {x margin rounding} {
  set sites [expr {($x - $margin) / 0.054}]
  set sites [expr {$rounding eq "ceil" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  expr {$margin + 0.054 * $sites}
}

dict for {engine names} $macros {
  set low [lsearch -all -inline -glob $names *low_half]
  set high [lsearch -all -inline -glob $names *high_half]
  if {[llength $low] != 1 || [llength $high] != 1} {
    utl::error FLW 3 "engine $engine has SRAMs $names"
  }
  set names [list [lindex $low 0] [lindex $high 0]]
  set left [expr {$x0 + $engine * $width}]
  set right [expr {$left + $width}]
  if {$style eq "stacked"} {
    set x [snap_x [expr {$right - $macro_width}] $margin floor]
    set y [snap_y [expr {($bottom + $top) / 2.0 - $macro_height}] $margin]
    place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation R0
    place_macro -macro_name [lindex $names 1] -location [list $x [expr {$y + $macro_height}]] -orientation R0
  } else {
    set y [snap_y [expr {($bottom + $top - $macro_height) / 2.0}] $margin]
    place_macro -macro_name [lindex $names 0] -location [list [snap_x $left $margin ceil] $y] -orientation MY
    place_macro -macro_name [lindex $names 1] -location [list [snap_x [expr {$right - $macro_width}] $margin floor] $y] -orientation R0
  }
}

foreach names [dict values $macros] {
  foreach name $names {
    [$block findInst $name] setPlacementStatus FIRM
  }
}
