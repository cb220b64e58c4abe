# GLOBAL ROUTE TIMING
# Read before detailed routing is started: setup at SS and hold at both corners on the global
# route's parasitics.
sta::redirect_file_begin $::env(WORK_HOME)/grt_timing.txt
report_tns
report_worst_slack -max
report_worst_slack -min
foreach scene {WC BC} {
  puts "corner $scene"
  report_checks -scenes $scene -path_delay max -format end
  report_checks -scenes $scene -path_delay min -format end
}
report_checks -path_delay max -group_path_count 12 -format summary
report_checks -path_delay min -group_path_count 12 -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
sta::redirect_file_end
