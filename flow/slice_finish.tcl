# Slice fill and final database

source flow/common.tcl
source flow/slice_settings.tcl
source flow/slice_route_settings.tcl
source flow/slice_corners.tcl
load_corners $::env(BUILD_DIR)/10_route.odb

# Fill the rows and write the final database
finish_layout 11_final
