source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# RELEASE THE FENCES
# The L2 fences have placed their stages. Repair buffers join no group and the detailed placer's
# swaps cross region edges, so the fences go before legalization.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
