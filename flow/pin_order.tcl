# Read the pin-order file into a list of {edge from to layers pins}, with spans in um along the edge.
proc read_pin_order {path die_width die_height} {
  set lines {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set edge [lindex $line 0]
    if {[lindex $line 1] eq "column"} {
      set from [expr {$::env(HONDO_COLUMN_X0) + [lindex $line 2] * $::env(HONDO_COLUMN_WIDTH)}]
      set to [expr {$from + $::env(HONDO_COLUMN_WIDTH)}]
    } elseif {[lindex $line 1] eq "band"} {
      set line [linsert $line 2 {}]
      set from $::env(HONDO_BAND_BOTTOM)
      set to $::env(HONDO_BAND_TOP)
    } else {
      set length [expr {$edge in {north south} ? $die_width : $die_height}]
      set from [expr {[lindex $line 1] * $length}]
      set to [expr {[lindex $line 2] * $length}]
    }
    set pins {}
    foreach word [lrange $line 5 end] {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend pins "$base\[$bit\]"
        }
      } else {
        lappend pins $word
      }
    }
    lappend lines [list $edge $from $to [lrange $line 3 4] $pins]
  }
  close $file
  return $lines
}
