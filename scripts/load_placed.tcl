# SESSION
# The placed database at the slow corner, with the functional constraints and placement parasitics.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(HONDO_ODB)
