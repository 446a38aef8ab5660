# MICRONS AND DATABASE UNITS
proc rfc_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rfc_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# CORE AND DIE IN MICRONS
proc rfc_core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [rfc_um [$box xMin]] [rfc_um [$box yMin]] [rfc_um [$box xMax]] [rfc_um [$box yMax]]]
}

proc rfc_die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [rfc_um [$box xMin]] [rfc_um [$box yMin]] [rfc_um [$box xMax]] [rfc_um [$box yMax]]]
}

# MACROS BY MASTER
# Instances are sorted as numbers in their names count, so bank 2 comes before bank 10.
proc rfc_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# M7 RESERVATION BANDS
# A third of the die width, in equal bands centred in equal slices, with edges
# on the M7 track grid (offset 0.016, pitch 0.064).
proc rfc_m7_bands {} {
  set band_count $::env(RFC_M7_BANDS)
  lassign [rfc_die] die_left die_bottom die_right die_top
  set slice [expr {($die_right - $die_left) / $band_count}]
  set pitch 0.064
  set bands {}
  for {set i 0} {$i < $band_count} {incr i} {
    set centre [expr {$die_left + ($i + 0.5) * $slice}]
    set left [expr {0.016 + $pitch * round(($centre - $slice / 6.0 - 0.016) / $pitch) - $pitch / 2}]
    set right [expr {0.016 + $pitch * round(($centre + $slice / 6.0 - 0.016) / $pitch) - $pitch / 2}]
    lappend bands [list $left $right]
  }
  return $bands
}

# MACRO GRID
# Macro pins sit on M4 (track pitch 0.048) and rows are 0.27 tall, so a macro
# whose lower edge lies on a multiple of 2.16 has its pins on track and its
# edges on row boundaries.
proc rfc_snap_down {microns} {
  return [expr {2.16 * floor($microns / 2.16 + 1e-9)}]
}

proc rfc_snap_up {microns} {
  return [expr {2.16 * ceil($microns / 2.16 - 1e-9)}]
}
