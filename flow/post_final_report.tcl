# FINAL TIMING
# The flow read the extracted parasitics for one corner only, so they are read for each here.
foreach scene {WC BC} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
sta::redirect_file_begin $::env(WORK_HOME)/final_timing.txt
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
report_clock_skew
report_design_area
sta::redirect_file_end
