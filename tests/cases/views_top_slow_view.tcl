# The fast session reads the slow views, as views written with both corners loaded would carry.
set late_lib [file join [file dirname $late_lib] hondo_pd_SS_max.lib]
set early_lib [file join [file dirname $early_lib] hondo_pd_SS_min.lib]
