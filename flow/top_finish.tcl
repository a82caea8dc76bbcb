# Top fill and final database

source flow/common.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/top_corners.tcl
load_corners $::env(BUILD_DIR)/10_route.odb

# Free the port buffers that the repairs kept, so that the B0 changes can
# size them. The spares and the revision ties stay dont_touch.
source flow/spare_settings.tcl
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first $spare_prefix $name] == 0 || [regexp $revision_tie_pattern $name]} continue
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

# Fill the rows and write the final database
finish_layout 11_final
