source $::env(FLOW_SCRIPTS)/setup.tcl

# Top-level buses cross the block north to south on M7, so each band blocks
# M7 over the full die height and the grid keeps its M7 straps out of it.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
lassign [rfc_die] die_left die_bottom die_right die_top

foreach band [rfc_m7_bands] {
  lassign $band left right
  odb::dbObstruction_create $block $m7 [rfc_dbu $left] [rfc_dbu $die_bottom] [rfc_dbu $right] [rfc_dbu $die_top]
  puts [format "M7 band %.3f to %.3f um" $left $right]
}
