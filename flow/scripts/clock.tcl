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
