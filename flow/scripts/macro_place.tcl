source $::env(FLOW_SCRIPTS)/setup.tcl

lassign [rfc_core] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set gap $::env(RFC_MACRO_GAP)

# PIXEL BANKS
# Banks 0 to 3 form column A, mirrored so that their pins face east into the
# spine. Banks 4 to 7 form column B, unmirrored with pins west, flush with the
# east core edge. Each column stacks four banks about the core's mid-height.
set pixel_banks [rfc_macros fakeram_256x64]
if {[llength $pixel_banks] != 8} {
  error "expected 8 fakeram_256x64 pixel banks, found [llength $pixel_banks]"
}
set bank_master [[lindex $pixel_banks 0] getMaster]
set bank_width [rfc_um [$bank_master getWidth]]
set bank_height [rfc_um [$bank_master getHeight]]
set bank_pitch [rfc_snap_up [expr {$bank_height + $gap}]]
set stack_height [expr {3 * $bank_pitch + $bank_height}]
if {$stack_height > $core_height} {
  error "pixel bank columns need $stack_height um, the core is $core_height um tall"
}
set stack_bottom [rfc_snap_down [expr {$core_bottom + ($core_height - $stack_height) / 2}]]

set column_a [expr {$core_left + 0.054 * round($::env(RFC_WEST_FRACTION) * $core_width / 0.054)}]
set column_b [expr {$core_right - $bank_width}]

for {set bank 0} {$bank < 8} {incr bank} {
  set level [expr {3 - $bank % 4}]
  set y [expr {$stack_bottom + $level * $bank_pitch}]
  if {$bank < 4} {
    set x $column_a
    set orientation MY
  } else {
    set x $column_b
    set orientation R0
  }
  set inst [lindex $pixel_banks $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# TAG BANKS
# The four tag banks stack at mid-height in the west strip, mirrored so that
# their pins face east toward the lookup logic. The inset leaves the west
# edge to the request and window registers.
set tag_banks [rfc_macros fakeram_32x46]
if {[llength $tag_banks] != 4} {
  error "expected 4 fakeram_32x46 tag banks, found [llength $tag_banks]"
}
set tag_master [[lindex $tag_banks 0] getMaster]
set tag_height [rfc_um [$tag_master getHeight]]
set tag_pitch [rfc_snap_up [expr {$tag_height + $gap}]]
set tag_stack [expr {3 * $tag_pitch + $tag_height}]
set tag_bottom [rfc_snap_down [expr {$core_bottom + ($core_height - $tag_stack) / 2}]]
set tag_x [expr {$core_left + $::env(RFC_TAG_INSET)}]

for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$tag_bottom + (3 - $bank) * $tag_pitch}]
  set inst [lindex $tag_banks $bank]
  place_macro -macro_name [$inst getName] -location [list $tag_x $y] -orientation MY -exact
  $inst setPlacementStatus LOCKED
}

# HOLD BUFFER CHANNELS
# Every macro input needs about five hold buffers near its pin. A soft
# blockage along the pin edge keeps global placement out, while repair
# and legalization may still use it. Half of it is left for legalization.
set buffer [[ord::get_db] findMaster $::env(RFC_HOLD_BUFFER)]
set buffer_area [expr {[rfc_um [$buffer getWidth]] * [rfc_um [$buffer getHeight]]}]
set block [ord::get_db_block]

foreach inst [concat $pixel_banks $tag_banks] {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set left [rfc_um [$box xMin]]
  set right [rfc_um [$box xMax]]
  set bottom [rfc_um [$box yMin]]
  set top [rfc_um [$box yMax]]
  set channel [expr {$inputs * $::env(RFC_HOLD_BUFFERS) * $buffer_area / ($top - $bottom) / 0.5}]
  set channel [expr {0.054 * ceil($channel / 0.054)}]
  set keep_out $::env(RFC_KEEP_OUT)
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {$right + $keep_out}]
    set x2 [expr {$x1 + $channel}]
  } else {
    set x2 [expr {$left - $keep_out}]
    set x1 [expr {$x2 - $channel}]
  }
  set blockage [odb::dbBlockage_create $block [rfc_dbu $x1] [rfc_dbu $bottom] [rfc_dbu $x2] [rfc_dbu $top]]
  $blockage setSoft
  puts [format "%s %s at (%.3f, %.3f), %d inputs, hold channel %.3f um" \
    [$inst getName] [$inst getOrient] $left $bottom $inputs $channel]
}
