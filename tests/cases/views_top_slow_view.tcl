# The fast session reads the slow view, as a view written with both corners loaded would carry.
set view_lib [file join [file dirname $view_lib] hondo_pd_SS.lib]
