# The flop behind l2_in_data[0] is clocked straight from the clock port, ahead of the tree.
set block [ord::get_db_block]
set net [[$block findBTerm l2_in_data\[0\]] getNet]
set flop ""
while {$flop eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set flop $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk_core] getNet]
puts "[$flop getName] clocked from the clk_core port"
