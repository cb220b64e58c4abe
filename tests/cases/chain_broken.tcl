# Open the scan input of the first flop of chain 3, behind the port buffer if there is one.
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
