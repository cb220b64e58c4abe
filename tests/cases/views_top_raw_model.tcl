# The late view as write_timing_model wrote it: clock-to-output tables that follow only the load
# curve of each output's driving cell, without the wire from that cell to the pin, and one figure
# for each input check, taken with an ideal edge at the pin.
set late_lib [file join [file dirname $late_lib] raw hondo_pd_${flavor}_driver.lib]
