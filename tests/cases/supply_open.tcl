# Take the first SRAM off VDD.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
