source $::env(FLOW_SCRIPTS)/setup.tcl

# MACRO CLOCK PINS
proc rfc_macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# DRIVEN NET OF A CELL
proc rfc_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# TREE LEAVES
# The nets below a clock net, through the tree's buffers, that reach
# registers. Clock gates and other cells end the search.
proc rfc_clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[sta::find_instance [$inst getName]] liberty_cell]
      if {$cell ne "NULL" && [$cell is_buffer]} {
        set output [rfc_output_net $inst]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Distance from a pin to the cell that drives a net, in microns.
proc rfc_driver_distance {net iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  return [rfc_um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}

# CLOCK ROOTS
# A functional clock port drives its root mux alone, perhaps through a
# buffer of the tree, and the tree proper begins at the mux output.
proc rfc_clock_root {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {1} {
    set sinks [$net getITerms]
    if {[llength $sinks] != 1} {
      error "[$net getName] drives [llength $sinks] pins, expected the root mux of $port_name alone"
    }
    set inst [[lindex $sinks 0] getInst]
    set net [rfc_output_net $inst]
    if {![[[sta::find_instance [$inst getName]] liberty_cell] is_buffer]} {
      return $net
    }
  }
}

# ROOT TRIM
# Each root buffer of the earlier clock in turn tries RVT and SLVT, a few ps
# slower or faster, and keeps whichever brings the two mean arrivals nearest.
# A change at the root shifts every register below it alike, so each trial
# reads the arrival at the first load after the root buffers only. Returns
# the new mean arrival of the earlier clock.
proc rfc_root_arrival {clock corner} {
  set net [rfc_clock_root $clock]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match rfc_${clock}_root* [[$load getInst] getName]]} {
      break
    }
    set net [rfc_output_net [$load getInst]]
  }
  sta::worst_slack_cmd max
  set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

proc rfc_trim_roots {early early_mean late_mean corner {estimate 1}} {
  set block [ord::get_db_block]
  set names {}
  foreach cell [get_cells -quiet rfc_${early}_root*] {
    lappend names [get_full_name $cell]
  }
  foreach name [lsort $names] {
    set gap [expr {$late_mean - $early_mean}]
    if {abs($gap) <= $::env(RFC_ROOT_SKEW)} {
      break
    }
    set original [[[$block findInst $name] getMaster] getName]
    regsub {_75t_(L|R|SL)$} $original {} stem
    set best_cell $original
    set best_gap [expr {abs($gap)}]
    set base [rfc_root_arrival $early $corner]
    foreach flavor {L R SL} {
      set cell ${stem}_75t_$flavor
      if {$cell eq $original} {
        continue
      }
      replace_cell $name $cell
      if {$estimate} {
        estimate_parasitics -placement
      }
      set trial_gap [expr {abs($gap - ([rfc_root_arrival $early $corner] - $base))}]
      if {$trial_gap < $best_gap} {
        set best_cell $cell
        set best_gap $trial_gap
      }
    }
    replace_cell $name $best_cell
    if {$estimate} {
      estimate_parasitics -placement
    }
    set early_mean [expr {$early_mean + [rfc_root_arrival $early $corner] - $base}]
    puts [format "ROOT: %s made %s, mean arrivals about %.1f ps apart" $name $best_cell [expr {$late_mean - $early_mean}]]
  }
  return [mean_clock_arrival $early $corner]
}
