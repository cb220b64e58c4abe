# The late view as write_timing_model wrote it, whose clock-to-output tables follow only the load
# curve of each output's driving cell and leave out the wire from that cell to the pin.
set late_lib [file join [file dirname $late_lib] raw hondo_pd_${flavor}_driver.lib]
