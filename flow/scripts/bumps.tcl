source $::env(FLOW_SCRIPTS)/setup.tcl

# BUMP ARRAY
# One array at 50 um pitch, centred on the die, with VDD and VSS alternating
# as a checkerboard.
set pitch 50.0
set pad 20.0
lassign [rfc_die] die_left die_bottom die_right die_top
set columns [expr {int(floor(($die_right - $die_left - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_top - $die_bottom - $pad) / $pitch)) + 1}]
set first_x [expr {($die_left + $die_right - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($die_bottom + $die_top - ($rows - 1) * $pitch) / 2}]

# M9 STRAPS
set block [ord::get_db_block]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [rfc_um [$box xMin]] [rfc_um [$box xMax]] [rfc_um [$box yMin]] [rfc_um [$box yMax]]]
    }
  }
}

# SOURCE POINTS
# Each 20 um pad feeds the M9 straps of its own net that run under it, where
# a strap crosses the pad's centre line and its two quarter lines.
set points [dict create VDD {} VSS {}]
set bump_lines {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bump_lines [format "%s %.3f %.3f" $net_name $x $y]
    foreach strap [dict get $straps $net_name] {
      lassign $strap left right bottom top
      set centre [expr {($left + $right) / 2}]
      if {abs($centre - $x) > $pad / 2} {
        continue
      }
      foreach offset [list [expr {-$pad / 4}] 0 [expr {$pad / 4}]] {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $bottom && $point_y <= $top} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre $point_y]
        }
      }
    }
  }
}

# BUMP FILES
set toml [open $::env(RESULTS_DIR)/bumps.toml w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  if {![llength [dict get $points $net_name]]} {
    error "no M9 strap of $net_name lies under any of its bumps"
  }
  puts $toml "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $toml

set listing [open $::env(RESULTS_DIR)/bumps.txt w]
puts $listing [join $bump_lines "\n"]
close $listing
puts "Bumps: $columns x $rows at $pitch um, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS source points"
