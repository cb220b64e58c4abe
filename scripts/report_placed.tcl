source scripts/load_placed.tcl
read_sdc constraints/hondo_pd_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# SETUP AT SS, FUNC
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 1
