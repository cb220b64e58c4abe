# The late view also serves early paths, as a top with one library a corner reads it.
set early_lib $late_lib
