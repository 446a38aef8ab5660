# PORT REGISTER SKEW
# Sign-off holds every register at a functional port within 5% of the period
# of its clock's mean register arrival. A port register past a fraction of
# that (0.8 in the ECO, 0.5 after the tree) moves to another leaf net of its
# own branch (same gate or root, buffers between) that arrives nearest the
# mean, whose driver lies within 35 um. A net takes at most three such
# registers, so that its own arrival holds.
#
# Nets above a leaf are offered only when asked for (levels > 0), and the
# flow does not ask. Run third-pass moved six late registers onto trunk nets
# of group 0: those nets run 150 um from one buffer to ten leaves, and their
# far ends, with the six registers, reached 151 ps of clock slew at TT once
# routed, against the 60 ps limit. Left on their leaves, such registers
# ended within 34 ps of the mean (limit 46.9 ps).

proc rfc_tree_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}

# Flops reached from a functional input, or reaching a functional output,
# through logic alone.
# Nets above a leaf, through the tree's buffers, with the arrival at the
# input of the buffer below each: a register moved onto that net near the
# buffer arrives about that much earlier than on the leaf.
proc rfc_tree_ancestors {net clock corner levels} {
  set found {}
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match "BUF*" [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set pin [sta::find_pin "[$inst getName]/A"]
    if {$pin eq "NULL"} {
      break
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
      break
    }
    set net [$input getNet]
    lappend found [list [$net getName] [dict get $times $clock $corner]]
  }
  return $found
}

proc rfc_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk|lite_clk|test_clk|rst_n|lite_rst_n|scan_|mbist_mode)} $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        dict set registers [$inst getName] 1
      } elseif {![regexp {^(DHL|DLL|ICG)} $master] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        dict set registers [$inst getName] 1
      } elseif {![regexp {^(DHL|DLL|ICG)} $master] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

proc rfc_port_skew_moves {clock corner limit {fraction 0.8} {levels 0}} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "port skew: no arrival of $clock at corner $corner"
  }
  set mean [dict get $means $corner]
  set block [ord::get_db_block]

  # Leaves of the tree: each clock net with registers, its source and the mean
  # arrival of its registers.
  set arrival [dict create]
  set clock_pins [dict create]
  set leaf_times [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set inst_name [[$iterm getInst] getName]
    dict set arrival $inst_name [dict get $corners $corner]
    dict set clock_pins $inst_name $iterm
    dict lappend leaf_times [$net getName] [dict get $corners $corner]
  }
  set leaves [dict create]
  dict for {net_name times} $leaf_times {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set source [rfc_tree_source $net]
    set time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict lappend leaves $source [list $net_name $time {*}[$driver getLocation]]
  }

  set moves {}
  set moved_to [dict create]
  set threshold [expr {$fraction * $limit}]
  set reach [rfc_dbu 35.0]
  foreach name [rfc_port_registers] {
    if {![dict exists $arrival $name]} {
      continue
    }
    set offset [expr {[dict get $arrival $name] - $mean}]
    if {abs($offset) <= $threshold} {
      continue
    }
    set clock_pin [dict get $clock_pins $name]
    set source [rfc_tree_source [$clock_pin getNet]]
    lassign [[$clock_pin getInst] getLocation] x y
    set best ""
    set best_offset $offset
    set candidates [expr {[dict exists $leaves $source] ? [dict get $leaves $source] : {}}]
    if {$offset > 0 && $levels > 0} {
      foreach ancestor [rfc_tree_ancestors [$clock_pin getNet] $clock $corner $levels] {
        lappend candidates [list {*}$ancestor $x $y]
      }
    }
    foreach leaf $candidates {
      lassign $leaf net_name time leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach
          || ([dict exists $moved_to $net_name] && [dict get $moved_to $net_name] >= 3)} {
        continue
      }
      if {abs($time - $mean) < abs($best_offset) - 0.25 * $threshold} {
        set best $net_name
        set best_offset [expr {$time - $mean}]
      }
    }
    puts [format "Port skew: register %s at %+.1f ps from the mean of %s%s" $name [expr {$offset * 1e12}] $clock \
      [expr {$best eq "" ? ", no nearer net within reach" : [format ", moves to %s (%+.1f ps)" $best [expr {$best_offset * 1e12}]]}]]
    if {$best ne ""} {
      lappend moves [list $clock_pin [$block findNet $best]]
      dict incr moved_to $best
    }
  }
  return $moves
}

proc rfc_apply_moves {moves} {
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
}
