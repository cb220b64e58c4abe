# Turn engine 2's high-word SRAM so that its pins face east.
set turned [$block findInst {column\[2\].slice.fifo.ram.high_half}]
$turned setPlacementStatus PLACED
$turned setOrient MY
$turned setPlacementStatus FIRM
