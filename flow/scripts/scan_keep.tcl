# The group gates drive nothing until the chains are stitched after global
# placement, so they are kept from the floorplan's dead logic removal until then.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_scan_ctrl.g_group*.u_icg} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
