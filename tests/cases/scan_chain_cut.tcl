# The scan input of one flop, halfway down the instance list, is cut off.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]
[$victim findITerm SI] disconnect
puts "cut the scan input of [$victim getName]"
