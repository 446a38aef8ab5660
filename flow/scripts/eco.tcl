source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/setup.tcl

# ROUTED DATABASE
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RFC_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl

# The stock stages set the project's dont-use list themselves; read_db does
# not. Without it, run third-pass's ECO buffered a 43 um wire with the delay
# cell HB1xp67 (wire14812), whose output reached 339 ps of slew at SS once
# routed, against the 320 ps limit, and hold repair used HB4xp67.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# The final report's extraction, read for each corner by name. Read once for
# all corners, it left the fast corner's hold several ps off. Extraction in
# this session would drop the router's patches from the database.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RFC_ECO_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(RFC_SDC)
set_propagated_clock [all_clocks]

# ROOT TRIM
# Routing moves the two roots' mean arrivals apart again by a few ps. The
# root buffers' Vt takes that up on the routed database, since the three
# flavors share one layout and no wire changes.
source $::env(FLOW_SCRIPTS)/clock.tcl
set trimmed [expr {[llength [get_cells -quiet rfc_lite_clk_root*]] ? "lite_clk" : "clk"}]
set other [expr {$trimmed eq "clk" ? "lite_clk" : "clk"}]
set trimmed_mean [mean_clock_arrival $trimmed slow]
set other_mean [mean_clock_arrival $other slow]
puts [format "ECO: mean arrival %s %.1f ps, %s %.1f ps" $trimmed $trimmed_mean $other $other_mean]
set trimmed_mean [rfc_trim_roots $trimmed $trimmed_mean $other_mean slow 0]
puts [format "ECO: mean arrivals %.1f ps apart after the root trim" [expr {$other_mean - $trimmed_mean}]]

report_tns
report_worst_slack -max
report_worst_slack -min
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_slack [sta::max_slew_check_slack]
puts "ECO: worst slew slack [format %.1f $slew_slack] ps"

# PORT REGISTER SKEW
source $::env(FLOW_SCRIPTS)/port_skew.tcl
set skew_moves {}
foreach clock {clk lite_clk} {
  set limit [expr {0.05 * [get_property [get_clocks $clock] period] * 1e-12}]
  lappend skew_moves {*}[rfc_port_skew_moves $clock slow $limit]
}

# A clean database passes through unchanged. Hold counts as clean only with
# the flow's margin (HOLD_SLACK_MARGIN) left: the SoC's flat timing can read
# hold inside a block a few ps worse than the block alone. Run closure's
# detailed routing took the margin that global route had left down to
# +1.4 ps, and a test against 0 passed that database unchanged.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set hold_slack_ps [sta::time_sta_ui $hold_slack]
puts [format "ECO: worst hold %.2f ps against a margin of %s ps" $hold_slack_ps $hold_margin]
if {$setup_slack >= 0 && $hold_slack_ps >= $hold_margin && $slew_slack >= 0 && ![llength $skew_moves]} {
  puts "ECO: no violation, database unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# CONNECTIONS BEFORE REPAIR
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

set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [rfc_net_pins $net]
  }
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
rfc_apply_moves $skew_moves
puts "ECO: [llength $skew_moves] port registers moved to another leaf"
remove_fillers
global_route -start_incremental

# Long high-fanout nets can break the slew limit only once routed: buffer
# them with margin before timing repair.
repair_design -slew_margin 15 -cap_margin 10 -verbose
repair_timing_helper

# PLACEMENT
# Cells that keep their master stay locked, so that legalization moves only
# new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# Every net whose pins changed, or whose cells were resized or moved, loses
# its wires and is routed again.
set changed_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [rfc_net_pins $net]} {
    dict set changed_nets $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}

# Neighbours of a new, resized or moved cell, in its row and the rows above
# and below, may lose the access points that their pins' old wires used:
# detailed routing then stops with DRT-1231 on a net that the repair did not
# touch. Their signal nets are routed again too.
set site_bins [dict create]
set bin_width 2000
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set b [expr {[$box xMin] / $bin_width}]} {$b <= [$box xMax] / $bin_width} {incr b} {
    dict lappend site_bins [list [$box yMin] $b] $inst
  }
}
set margin 1000
set row_height 270
set neighbour_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  foreach row_y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
  for {set b [expr {$x0 / $bin_width}]} {$b <= $x1 / $bin_width} {incr b} {
    set key [list $row_y $b]
    if {![dict exists $site_bins $key]} {
      continue
    }
    foreach other [dict get $site_bins $key] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
            && ![dict exists $changed_nets [$net getName]]} {
          dict set changed_nets [$net getName] $net
          incr neighbour_nets
        }
      }
    }
  }
  }
}
puts "ECO: $neighbour_nets nets of neighbouring cells added"

proc rfc_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
rfc_destroy_wires [dict values $changed_nets]
puts "ECO: [dict size $changed_nets] nets to route again"

# ROUTING
# A pin that still has no access point stops detailed routing (DRT-1231).
# The nets named in the message lose their wires and routing runs again, at
# most three times; any other error stops the stage.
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

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt
set attempt 1
while {[catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/7_eco_maze.log -verbose 1
} message]} {
  puts "ECO: detailed routing attempt $attempt stopped: $message"

  # The error itself names no pin: the router's log line does.
  after 2000
  set log_text ""
  if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
    set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    if {[file exists $log_file]} {
      set channel [open $log_file]
      set log_text [read $channel]
      close $channel
    }
  }
  set pin_lines [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $log_text]
  set named [rfc_named_nets $block [join [concat [list $message] $pin_lines] " "]]
  if {![string match "*DRT-1231*" $message] && ![string match "*access point*" $message]} {
    error "ECO: detailed routing failed: $message"
  }
  if {[llength $named] == 0 || $attempt >= 3} {
    error "ECO: detailed routing failed after $attempt attempts: $message"
  }
  puts "ECO: routing again after destroying the wires of [llength $named] named nets"
  rfc_destroy_wires $named
  incr attempt
}
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
