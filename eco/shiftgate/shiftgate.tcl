source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/setup.tcl

# RELEASE 1.1 DATABASE
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RFC_SHIFTGATE_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# A trial on a database before extraction estimates the wires from placement.
set ::trial [expr {$::env(RFC_SHIFTGATE_SPEF) eq ""}]
if {!$::trial} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RFC_SHIFTGATE_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(RFC_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Shift gate: release 1.1 database, worst setup %.2f ps, worst hold %.2f ps" $start_setup $start_hold]

# START STATE
proc rfc_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc rfc_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [rfc_net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [rfc_cell_state $inst]
}

global_route -start_incremental

# PLACES
proc rfc_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rfc_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc rfc_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rfc_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc rfc_source_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [rfc_xy [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc rfc_place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# SCAN CONTROL TAPS
# Each input port meets its input buffer alone. scan_en then fans out through
# plain buffers to every chain flop, so each macro takes the nearest of them.
proc rfc_port_signal {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc rfc_taps {net} {
  set taps [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [lsearch -exact $taps $out] < 0} {
        lappend taps $out
        lappend pending $out
      }
    }
  }
  set points {}
  foreach tap $taps {
    set point [rfc_source_xy $tap]
    if {[llength $point]} {
      lappend points [list $tap {*}$point]
    }
  }
  return $points
}

proc rfc_nearest_tap {taps point} {
  set best ""
  set best_distance 0
  foreach tap $taps {
    set distance [rfc_distance [lrange $tap 1 2] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return [lindex $best 0]
}

set mode_taps [rfc_taps [rfc_port_signal scan_mode]]
set enable_taps [rfc_taps [rfc_port_signal scan_en]]
puts "Shift gate: [llength $mode_taps] scan_mode and [llength $enable_taps] scan_en nets to tap"

# MACRO ENABLES
# Beside each macro, a NAND of scan_mode and scan_en gives the macro's run
# signal, and an AND gate at its ce_in and at its we_in passes the old enable
# only while it is high. The gates sit just west of the pins, where the
# pins' hold buffers are.
set nand_master [$db findMaster NAND2x1_ASAP7_75t_L]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap pair [lsort -dictionary -index 0 $macros] {lindex $pair 1}]
if {[llength $macros] != 12} {
  error "Shift gate: [llength $macros] macros found, expected 12"
}

set added_cells {}
set gate_pins {}
set run_pins {}
set listing [open $::env(REPORTS_DIR)/7_shiftgate_gates.txt w]
set index 0
foreach macro $macros {
  set pins [dict create]
  foreach pin {ce_in we_in} {
    set iterm [$macro findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "Shift gate: [$macro getName]/$pin is not connected"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "Shift gate: [$macro getName]/$pin has no shape"
    }
    dict set pins $pin [list $iterm $x $y]
  }
  # Pins face west, or east on a mirrored macro.
  set side [expr {[lindex [dict get $pins ce_in] 1] < [lindex [rfc_xy $macro] 0] ? -1 : 1}]
  set pin_x [lindex [dict get $pins ce_in] 1]
  set pin_y [expr {([lindex [dict get $pins ce_in] 2] + [lindex [dict get $pins we_in] 2]) / 2}]
  set point [list [expr {$pin_x + $side * [rfc_dbu 3.0]}] $pin_y]

  set nand [odb::dbInst_create $block $nand_master eco_shiftgate_run_$index]
  set run_net [odb::dbNet_create $block eco_shiftgate_run_net_$index]
  [$nand findITerm A] connect [rfc_nearest_tap $mode_taps $point]
  [$nand findITerm B] connect [rfc_nearest_tap $enable_taps $point]
  [$nand findITerm Y] connect $run_net
  rfc_place_at $nand $point
  lappend added_cells $nand

  foreach pin {ce_in we_in} {
    lassign [dict get $pins $pin] iterm x y
    set enable [$iterm getNet]
    set name eco_shiftgate_[string range $pin 0 1]_$index
    set gate [odb::dbInst_create $block $and_master $name]
    set gated [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $gated
    [$gate findITerm A] connect $enable
    [$gate findITerm B] connect $run_net
    [$gate findITerm Y] connect $gated
    rfc_place_at $gate [list [expr {$x + $side * [rfc_dbu 2.0]}] $y]
    lappend added_cells $gate
    lappend gate_pins "[$macro getName]/$pin"
    lappend run_pins "$name/B"
    puts $listing "[$macro getName]/$pin: $name (AND2) of [$enable getName] and [$run_net getName]"
  }
  puts $listing "[$macro getName]: eco_shiftgate_run_$index (NAND2) of\
    [[[$nand findITerm A] getNet] getName] and [[[$nand findITerm B] getNet] getName]"
  incr index
}
close $listing
puts "Shift gate: [llength $added_cells] gates on [llength $gate_pins] macro enable pins"

# SCAN MODE FEED
# scan_mode has only a few buffered nets, up to 150 um from a macro column.
# Run shiftgate's first sign-off found 386 ps of slew at SS on the farthest
# NAND inputs, so each column's NANDs take scan_mode through a buffer of
# their own at their centroid.
set columns [dict create]
foreach cell $added_cells {
  if {[$cell getMaster] ne $nand_master} {
    continue
  }
  set net [[$cell findITerm A] getNet]
  set column [expr {round([lindex [rfc_xy $cell] 0] / double([rfc_dbu 10.0]))}]
  dict lappend columns [list [$net getName] $column] $cell
}
set feed_count 0
dict for {key cells} $columns {
  set x_sum 0
  set y_sum 0
  foreach cell $cells {
    lassign [rfc_xy $cell] x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $cells]}]
  set y [expr {$y_sum / [llength $cells]}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap cell $cells {get_pins [$cell getName]/A}] \
    -location [list [rfc_um $x] [rfc_um $y]] -buffer_name eco_shiftgate_mode_$feed_count \
    -net_name eco_shiftgate_mode_net_$feed_count
  incr feed_count
}
puts "Shift gate: $feed_count scan_mode buffers, one a macro column"

# TIMING OF THE NEW PATHS
# New and changed nets have no extraction yet, so each gets the wire
# capacitance of its half perimeter at 0.2 fF/um ahead of repair.
proc rfc_changed_nets {} {
  global block start_pins
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [rfc_net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

proc rfc_estimate_loads {} {
  if {$::trial} {
    estimate_parasitics -placement
    return
  }
  foreach net [rfc_changed_nets] {
    set x0 ""
    foreach iterm [$net getITerms] {
      lassign [rfc_xy [$iterm getInst]] x y
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] - x y
      }
      if {$x0 eq ""} {
        lassign [list $x $x $y $y] x0 x1 y0 y1
      }
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
    if {$x0 ne ""} {
      set_load [expr {0.2 * [rfc_um [expr {$x1 - $x0 + $y1 - $y0}]]}] [get_nets [$net getName]]
    }
  }
}
rfc_estimate_loads

proc rfc_pin_slack {name kind} {
  return [get_property [get_pins $name] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
}

proc rfc_report_pins {label names} {
  set worst_setup INF
  set worst_hold INF
  foreach name $names {
    set setup [rfc_pin_slack $name max]
    set hold [rfc_pin_slack $name min]
    if {$setup ne "INF" && ($worst_setup eq "INF" || $setup < $worst_setup)} {
      set worst_setup $setup
    }
    if {$hold ne "INF" && ($worst_hold eq "INF" || $hold < $worst_hold)} {
      set worst_hold $hold
    }
  }
  puts "Shift gate: $label, macro enable pins: worst setup $worst_setup ps, worst hold $worst_hold ps"
  return $worst_setup
}
set gate_setup [rfc_report_pins "gates in" $gate_pins]

# Only a setup miss at the macro pins calls for repair, and start cells are
# held meanwhile, so that only new cells change size.
if {$gate_setup ne "INF" && $gate_setup < 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  rfc_report_pins "setup repaired" $gate_pins
}

# The run signal's own path, from scan_mode and scan_en, is timed against
# test_clk at the macro. Its hold is repaired on the AND gate's run input
# alone, so the functional enable paths keep their delay. The margin is the
# flow's plus the 2.4 ps that detailed routing took from release 1.0's hold
# ECO.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 2.4}]
proc rfc_run_hold {pin} {
  return [get_property [get_pins $pin] slack_min]
}

set hold_buffers 0
for {set round 0} {$round < 8} {incr round} {
  set short {}
  foreach name $run_pins {
    set slack [rfc_run_hold $name]
    if {$slack ne "INF" && $slack < $hold_margin} {
      lappend short $name
    }
  }
  if {![llength $short]} {
    break
  }
  foreach name $short {
    set gate [$block findInst [file dirname $name]]
    lassign [rfc_xy $gate] x y
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins $name] \
      -location [list [rfc_um $x] [rfc_um $y]] \
      -buffer_name eco_shiftgate_hold_$hold_buffers -net_name eco_shiftgate_hold_net_$hold_buffers
    incr hold_buffers
  }
  rfc_estimate_loads
}
puts [format "Shift gate: %d hold buffers on the run inputs, repaired to %.1f ps" $hold_buffers $hold_margin]
foreach name $run_pins {
  puts [format "Shift gate: %s run path hold %s ps" $name [rfc_run_hold $name]]
}
rfc_report_pins "hold repaired" $gate_pins
report_worst_slack -max
report_worst_slack -min

# Repair buffers take the patch's prefix, like every other new cell.
set repair_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match eco_shiftgate_* $name]} {
    $inst rename "eco_shiftgate_repair_$repair_count"
    incr repair_count
  }
}
puts "Shift gate: $repair_count repair buffers"
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added_cells $inst
  }
}

# NEIGHBOURS
# Signal nets of the cells beside the given ones, in the same row and the
# rows above and below, within 1 um
proc rfc_neighbour_nets {cells} {
  global block
  set site_bins [dict create]
  set bin_width 2000
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
      dict lappend site_bins [list [$box yMin] $bin] $inst
    }
  }
  set margin 1000
  set row_height 270
  set nets [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set row [expr {[$box yMin] / $row_height * $row_height}]
    foreach row_y [list [expr {$row - $row_height}] $row [expr {$row + $row_height}]] {
      for {set bin [expr {$x0 / $bin_width}]} {$bin <= $x1 / $bin_width} {incr bin} {
        if {![dict exists $site_bins [list $row_y $bin]]} {
          continue
        }
        foreach other [dict get $site_bins [list $row_y $bin]] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $nets
}

# HOLD ON TOUCHED PATHS
# Rerouting takes a little hold from the nets beside the new cells: up to
# 2.4 ps in release 1.0's hold ECO. A register input on such a net gets a
# buffer at the pin when its hold, in func mode (this session) or in shift
# mode (the start database's list from eco/shift_hold.tcl), is within 2.4 ps
# of the start's worst. No clock leaf gains a sink and no start cell moves,
# so hold elsewhere keeps its value. A first run that also guarded inputs
# within 1.0 ps of the worst anywhere, as the framing ECO does for its new
# clock sinks, buffered 39 inputs far from any change (release 1.1's hold
# repair left many near its worst), and their own neighbours' nets then had
# to be routed again.
set shift_hold [dict create]
set shift_file [open $::env(RFC_SHIFTGATE_SHIFT_HOLD)]
foreach line [split [read $shift_file] \n] {
  if {[llength $line] == 2 && ![string match #* $line]} {
    dict set shift_hold [lindex $line 0] [lindex $line 1]
  }
}
close $shift_file
if {![dict size $shift_hold]} {
  error "Shift gate: no shift-mode hold figures in $::env(RFC_SHIFTGATE_SHIFT_HOLD)"
}
set shift_start [tcl::mathfunc::min {*}[dict values $shift_hold]]
puts [format "Shift gate: shift-mode hold of the start database %.2f ps at its worst, %d inputs listed" \
  $shift_start [dict size $shift_hold]]

set guard_level [dict create]
proc rfc_guard_add {iterm level} {
  global guard_level
  if {![dict exists $guard_level $iterm] || [dict get $guard_level $iterm] < $level} {
    dict set guard_level $iterm $level
  }
}
proc rfc_sta_pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
dict for {name net} [rfc_neighbour_nets $added_cells] {
  foreach iterm [$net getITerms] {
    rfc_guard_add $iterm 2.4
  }
}

set guarded 0
dict for {iterm level} $guard_level {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getNet] eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
      || ![$iterm isInputSignal] || $pin in {CLK SE}} {
    continue
  }
  set name [rfc_sta_pin_name $iterm]
  set slack [get_property [get_pins $name] slack_min]
  set func_short [expr {$slack ne "INF" && $slack < $start_hold + $level}]
  set shift_short [expr {[dict exists $shift_hold $name] && [dict get $shift_hold $name] < $shift_start + $level}]
  if {!$func_short && !$shift_short} {
    continue
  }
  lassign [rfc_xy $inst] x y
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins $name] \
    -location [list [rfc_um $x] [rfc_um $y]] -buffer_name eco_shiftgate_guard_$guarded \
    -net_name eco_shiftgate_guard_net_$guarded
  set_load 1.0 [get_nets [[$iterm getNet] getName]]
  puts [format "Shift gate: %s held %s ps in func mode and %s ps in shift mode (guard %.1f ps over the worst), now %.2f ps in func mode" \
    $name $slack [expr {[dict exists $shift_hold $name] ? [dict get $shift_hold $name] : "over the list's limit"}] $level \
    [get_property [get_pins $name] slack_min]]
  incr guarded
}
puts [format "Shift gate: %d buffers on touched paths" $guarded]
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added_cells $inst
  }
}

# FILL AROUND THE NEW CELLS
# The macros' west edges are crowded with the pins' hold buffers, so fill
# gives way within 8 um and three rows of each first place. All other fill
# stays, so the legalizer can only use the space freed here.
set window_x [rfc_dbu 8.0]
set window_y [rfc_dbu 0.81]
set cell_bins [dict create]
foreach cell $added_cells {
  lassign [rfc_xy $cell] cell_x cell_y
  dict lappend cell_bins [list [expr {$cell_x / $window_x}] [expr {$cell_y / $window_y}]] [list $cell_x $cell_y]
}
set fill_removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [rfc_xy $inst] x y
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$x / $window_x + $dx}] [expr {$y / $window_y + $dy}]]
      if {![dict exists $cell_bins $key]} {
        continue
      }
      foreach point [dict get $cell_bins $key] {
        if {abs($x - [lindex $point 0]) <= $window_x && abs($y - [lindex $point 1]) <= $window_y} {
          set near 1
        }
      }
    }
  }
  if {$near} {
    lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "Shift gate: [llength $fill_removed] fill cells lifted around the new cells"

# PLACEMENT
# Only new cells move: every start cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $added_cells {
  puts [format "Shift gate: %s at (%.2f, %.2f) um" [$cell getName] {*}[lmap c [rfc_xy $cell] {rfc_um $c}]]
}

# Fill that no new cell overlaps goes back where it was, under its own name.
set new_boxes [dict create]
foreach cell $added_cells {
  set box [$cell getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_gone {}
foreach fill $fill_removed {
  lassign $fill name master x y orient
  set width [[$db findMaster $master] getWidth]
  set covered 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set covered 1
      }
    }
  }
  if {$covered} {
    lappend fill_gone $fill
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "Shift gate: [expr {[llength $fill_removed] - [llength $fill_gone]}] fill cells back in place,\
  [llength $fill_gone] under new cells removed"
check_placement -verbose

# Placed timing, with the wire estimates of the legal places
rfc_estimate_loads
rfc_report_pins "placed" $gate_pins
foreach name $run_pins {
  puts [format "Shift gate: %s run path hold %s ps, placed" $name [rfc_run_hold $name]]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# WIRES TO REDO
# Every net whose pins changed, or whose cells are new, loses its wires. So
# do the nets of the cells beside each new cell, in its row and the rows
# above and below, whose pins may have lost the access points that their old
# wires used (DRT-1231).
set changed_nets [dict create]
foreach net [rfc_changed_nets] {
  dict set changed_nets [$net getName] $net
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [rfc_cell_state $inst]} {
    continue
  }
  lappend touched $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set own_nets [dict size $changed_nets]
dict for {name net} [rfc_neighbour_nets $touched] {
  dict set changed_nets $name $net
}
puts "Shift gate: [llength $touched] new, resized or moved cells, $own_nets of their nets and\
  [expr {[dict size $changed_nets] - $own_nets}] neighbours' nets to route again"

proc rfc_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
rfc_destroy_wires [dict values $changed_nets]

# CELL LISTS
set listing [open $::env(REPORTS_DIR)/7_shiftgate_cells.txt w]
foreach inst $touched {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    puts $listing "changed $name [rfc_cell_state $inst] was [dict get $start_cells $name]"
  } else {
    puts $listing "added $name [[$inst getMaster] getName]"
  }
}
foreach fill $fill_gone {
  puts $listing "removed [lindex $fill 0] [lindex $fill 1]"
}
puts $listing "nets [dict size $changed_nets]"
close $listing

# ROUTING
# A pin left without an access point stops detailed routing (DRT-1231): the
# nets that the router's log names lose their wires and routing runs again,
# at most three times.
proc rfc_named_nets {block message} {
  set nets {}
  foreach word [regexp -all -inline {[^\s()]+} $message] {
    set word [string trimright $word ".,:"]
    set slash [string last "/" $word]
    if {$slash > 0} {
      set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
        continue
      }
    }
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_shiftgate_congestion.rpt
if {[info exists ::env(RFC_SHIFTGATE_STOP)] && $::env(RFC_SHIFTGATE_STOP) eq "global_route"} {
  write_db $::env(RESULTS_DIR)/7_shiftgate_grt.odb
  puts "Shift gate: stopped after global routing"
  exit
}
set attempt 1
while {[catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/7_shiftgate_drc.rpt -output_maze $::env(RESULTS_DIR)/7_shiftgate_maze.log -verbose 1
} message]} {
  puts "Shift gate: detailed routing attempt $attempt stopped: $message"
  after 2000
  set log_text ""
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {[file exists $log_file]} {
    set channel [open $log_file]
    set log_text [read $channel]
    close $channel
  }
  set pin_lines [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $log_text]
  set named [rfc_named_nets $block [join [concat [list $message] $pin_lines] " "]]
  if {![string match "*DRT-1231*" $message] && ![string match "*access point*" $message]} {
    error "Shift gate: detailed routing failed: $message"
  }
  if {[llength $named] == 0 || $attempt >= 3} {
    error "Shift gate: detailed routing failed after $attempt attempts: $message"
  }
  puts "Shift gate: routing again after destroying the wires of [llength $named] named nets"
  rfc_destroy_wires $named
  incr attempt
}
if {![design_is_routed]} {
  error "Shift gate: nets left unrouted"
}

# FILL
filler_placement -prefix eco_shiftgate_fill_ $::env(FILL_CELLS)
check_placement
global_connect

# The chains are release 1.1's.
file copy -force $::env(RFC_SHIFTGATE_CHAINS) $::env(RESULTS_DIR)/scan_chains.json

write_db $::env(RESULTS_DIR)/6_1_fill.odb
