read_db $::env(HONDO_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQNxN becomes the SDFHxN of its flavour, under its own name, with its scan enable on
# scan_en. The scan inputs stay open until the chains are stitched after global placement.
# The swap is done on the synthesized database before the floorplan reads the constraints, because
# an exception on a flop's pin does not survive the flop being replaced in a loaded session.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    utl::error FLW 20 "[$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFH${drive}_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_unscanned
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"
write_db $::env(HONDO_ODB)
