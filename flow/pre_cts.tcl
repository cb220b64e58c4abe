# CLOCK WIRES
set_wire_rc -clock -layer M5

# SCAN ENABLE
# The scan enable reaches every flop and clock gate. The functional constraints hold it still, so
# the placement repairs never buffered it. It is buffered here with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SRAM CLOCK GATES
# The gates in front of the SRAM clock pins are taken off the tree before it is built, or the
# builder balances the SRAMs on a macro branch of their own. flow/post_cts.tcl hangs each gate
# on a register branch that arrives early enough for the SRAM pins to lead the registers.
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    if {[lsearch -exact $::sram_clock_gates $gate] < 0} {
      lappend ::sram_clock_gates $gate
    }
  }
}

# An ICGx1 takes about 290 ps at SS to drive the two SRAM clock pins (25 fF each) and their wire,
# so these gates become ICGx4, which takes about 100 ps. The flow keeps clock gates out of sizing.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate $::sram_clock_gates {
  $gate swapMaster $strong_gate
  [$gate findITerm CLK] disconnect
}
puts "SRAM clock gates taken off the tree: [llength $::sram_clock_gates]"
