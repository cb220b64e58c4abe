# Move engine 1's low-word SRAM onto engine 0's high-word SRAM.
set moved [$block findInst {column\[1\].slice.fifo.ram.low_half}]
set target [[$block findInst {column\[0\].slice.fifo.ram.high_half}] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 1000}] [$target yMin]
$moved setPlacementStatus FIRM
