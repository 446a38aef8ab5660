source $::env(FLOW_SCRIPTS)/clock.tcl

set block [ord::get_db_block]

# BRANCH PLACEMENT
# The tree builder moves a branch buffer that falls on a macro to the macro's
# nearer edge, whatever side its loads are on. In run fourth-pass every
# last-level buffer of group 0's east half stood on column A's west edge
# (x = 51 to 56 um), and clknet_4_4_0 ran from there to leaves 45 to 60 um
# east, with 130 to 151 ps edges at TT once routed. Every tree buffer now
# moves to the centre of its loads, from the leaves up, and each leaf buffer
# then hangs on the nearest last-level buffer of its own tree, with at most
# twice the tree's mean fanout on any one. Twice round, so that the moved
# last level draws its leaves back. Every leaf keeps its depth.
proc rfc_tree_depth {inst} {
  set depth 0
  while {1} {
    set output [[[$inst findITerm A] getNet] getFirstOutput]
    if {$output eq "NULL" || ![string match clkbuf_* [[$output getInst] getName]]} {
      return $depth
    }
    set inst [$output getInst]
    incr depth
  }
}

proc rfc_place_branches {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers [list [rfc_tree_depth $inst] $inst]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    lassign $entry depth inst
    if {$depth == 0} {
      continue
    }
    set net [rfc_output_net $inst]
    set sum_x 0
    set sum_y 0
    set count 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {round($sum_x / $count - $width / 2)}]
    set y [expr {round($sum_y / $count - $height / 2)}]
    $inst setLocation $x $y
    foreach dummy $dummies {
      $dummy setLocation $x $y
    }
  }
}

proc rfc_leaf_parents {} {
  set block [ord::get_db_block]
  set leaf_trees {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName]]} {
      continue
    }
    set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    if {[regexp {^clkbuf_[0-9]+_[0-9]+_(?:0|_f)_(.*)$} [$driver getName] -> tree]} {
      dict lappend leaf_trees $tree [list $inst $driver]
    }
  }
  set moved 0
  dict for {tree pairs} $leaf_trees {
    set drivers {}
    foreach pair $pairs {
      dict set drivers [[lindex $pair 1] getName] [lindex $pair 1]
    }
    set capacity [expr {int(ceil(2.0 * [llength $pairs] / double([dict size $drivers])))}]
    set candidates {}
    foreach pair $pairs {
      set leaf [lindex $pair 0]
      lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
      dict for {name driver} $drivers {
        lassign [[$driver findITerm Y] getAvgXY] found x y
        lappend candidates [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] [$leaf getName] $name]
      }
    }
    set parent {}
    set fanout {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance leaf_name driver_name
      if {[dict exists $parent $leaf_name]
          || ([dict exists $fanout $driver_name] && [dict get $fanout $driver_name] >= $capacity)} {
        continue
      }
      dict set parent $leaf_name $driver_name
      dict incr fanout $driver_name
    }
    dict for {leaf_name driver_name} $parent {
      set input [[$block findInst $leaf_name] findITerm A]
      set target [rfc_output_net [$block findInst $driver_name]]
      if {[$input getNet] ne $target} {
        $input disconnect
        $input connect $target
        incr moved
      }
    }
  }
  return $moved
}

for {set round 1} {$round <= 2} {incr round} {
  rfc_place_branches
  puts "CTS: round $round, [rfc_leaf_parents] leaf buffers moved to a nearer last-level buffer"
}
rfc_place_branches
detailed_placement

# SRAM CLOCK PINS
# An SRAM clock pin loads its net with 25 fF, some fifty register clock pins.
# Hung directly on a leaf or trunk net (run second-pass), it made a branch of
# group 0's tree 60 to 80 ps later than the mean, and 36 port registers below
# it broke the port skew limit. Each SRAM now gets a buffer of its own, fed
# from the last-level net whose buffer stands nearest its clock pin, so that
# it is clocked about when that net's leaves are, and the tree sees one
# buffer input.
set sram_buffer [lindex $::env(CTS_BUF_LIST) 0]
set sram_feeds {}
dict for {inst_name pin} $::rfc_sram_clocks {
  lassign $pin pin_name net_name
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $pin_name]
  set feed NULL
  set feed_distance 0
  foreach leaf [rfc_clock_leaves [$block findNet $net_name]] {
    set leaf_driver [[$leaf getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$leaf_driver getName]]} {
      continue
    }
    set leaf_input [$leaf_driver findITerm A]
    set above [$leaf_input getNet]
    set distance [rfc_driver_distance $above $iterm]
    if {$feed eq "NULL" || $distance < $feed_distance} {
      set feed $above
      set feed_distance $distance
    }
  }
  $iterm connect $feed
  lappend sram_feeds [list $inst_name $pin_name $feed]
  puts [format "CTS: %s/%s fed from %s (%.1f um from its buffer)" $inst_name $pin_name [$feed getName] $feed_distance]
}

# The connections above change the database under the estimated parasitics,
# which insert_buffer refuses (EST-0104) until they are estimated again.
estimate_parasitics -placement
foreach entry $sram_feeds {
  lassign $entry inst_name pin_name feed
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $pin_name]

  # The buffer goes 2 um out from the pin, on the macro's pin side.
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set x [expr {[rfc_um $pin_x] + $side * 2.0}]
  set y [rfc_um $pin_y]
  set label [string map {\\ "" [ _ ] _ . _} $inst_name]
  insert_buffer -buffer_cell $sram_buffer -net [$feed getName] -load_pins [list "$inst_name/$pin_name"] \
    -location [list $x $y] -buffer_name rfc_sram_clk_$label -net_name rfc_sram_clk_$label
}

# PORT BUDGETS
# The SDC sets port delays from the registers' mean clock arrival once the
# tree is built.
set ::clock_tree_built 1
source $::env(RFC_SDC)
estimate_parasitics -placement

# TREE BUFFER SIZE
# A moved branch can still carry 13 leaf buffers over 30 um. Any tree buffer
# whose net reaches 40 ps at SS here, about 50 ps at TT once routed, takes the
# next size up, and the largest after that. Slews are read with the clocks
# propagated and only after a full timing update, since a larger child slows
# its parent's net.
foreach size {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
  set resized 0
  sta::worst_slack_cmd max
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match rfc_sram_clk_* $name]} {
      continue
    }
    set slew 0
    foreach pin [get_pins -quiet -of_objects [get_nets [[rfc_output_net $inst] getName]]] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > 40 && [[$inst getMaster] getName] ne $size} {
      replace_cell $name $size
      incr resized
    }
  }
  estimate_parasitics -placement
  puts "CTS: $resized tree buffers made $size"
}

# ROOT BALANCE
# clk and lite_clk are timed together, and test_clk reaches both trees in
# the test modes. Buffers after the root mux of the earlier tree bring its
# mean arrival to the other's at the slow corner. The first buffer measures
# the delay of one, and the rest go in together.
set clk_mean [mean_clock_arrival clk slow]
set lite_mean [mean_clock_arrival lite_clk slow]
puts [format "CTS: mean arrival clk %.1f ps, lite_clk %.1f ps" $clk_mean $lite_mean]
if {$clk_mean < $lite_mean} {
  set early clk
  set early_mean $clk_mean
  set late_mean $lite_mean
} else {
  set early lite_clk
  set early_mean $lite_mean
  set late_mean $clk_mean
}
set root_cell [lindex $::env(CTS_BUF_LIST) 0]
set added 0
set step 0
while {$added < 20} {
  set gap [expr {$late_mean - $early_mean}]
  if {$step > 0} {
    set count [expr {int(floor($gap / $step))}]
  } else {
    set count [expr {$gap > $::env(RFC_ROOT_SKEW) ? 1 : 0}]
  }
  if {$count <= 0} {
    break
  }
  for {set i 0} {$i < $count} {incr i} {
    set root [rfc_clock_root $early]
    insert_buffer -buffer_cell $root_cell -net [$root getName] -buffer_name rfc_${early}_root
  }
  incr added $count
  estimate_parasitics -placement
  set new_mean [mean_clock_arrival $early slow]
  set step [expr {($new_mean - $early_mean) / $count}]
  set early_mean $new_mean
  if {$step <= 0} {
    break
  }
}

# One BUFx12 more or less is 12 to 20 ps, and run fourth-pass ended 15.5 ps
# apart. The remainder is taken up by the Vt of the root buffers.
set early_mean [rfc_trim_roots $early $early_mean $late_mean slow]
puts [format "CTS: %d root buffers on %s, mean arrivals %.1f ps apart" $added $early [expr {$late_mean - $early_mean}]]
if {$added} {
  source $::env(RFC_SDC)
}

# PORT REGISTER SKEW
# Run second-pass missed the port skew limit by 17.6 ps: whole win_data and
# beat_data groups hung on late leaves, with no earlier leaf in the ECO's
# reach. Here, with room to spare for routing, registers past half the limit
# move to a nearer-mean leaf (port_skew.tcl).
source $::env(FLOW_SCRIPTS)/port_skew.tcl
estimate_parasitics -placement
set skew_moves {}
foreach clock {clk lite_clk} {
  set limit [expr {0.05 * [get_property [get_clocks $clock] period] * 1e-12}]
  lappend skew_moves {*}[rfc_port_skew_moves $clock slow $limit 0.5]
}
rfc_apply_moves $skew_moves
puts "CTS: [llength $skew_moves] port registers moved to another clock net"
if {[llength $skew_moves]} {
  source $::env(RFC_SDC)
}

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
