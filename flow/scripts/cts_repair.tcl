source $::env(FLOW_SCRIPTS)/clock.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# An SRAM clock pin loads its net with 25 fF, some fifty register clock pins.
# Hung directly on a leaf or trunk net (run second-pass), it made a branch of
# group 0's tree 60 to 80 ps later than the mean, and 36 port registers below
# it broke the port skew limit. Each SRAM now gets a buffer of its own, fed
# from the net above the leaf nearest its clock pin, so that it is clocked
# about when that leaf's registers are, and the tree sees one buffer input.
set sram_buffer [lindex $::env(CTS_BUF_LIST) 0]
set sram_feeds {}
dict for {inst_name pin} $::rfc_sram_clocks {
  lassign $pin pin_name net_name
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $pin_name]
  set nearest NULL
  set nearest_distance 0
  foreach leaf [rfc_clock_leaves [$block findNet $net_name]] {
    set distance [rfc_driver_distance $leaf $iterm]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed $nearest
  set leaf_driver [[$nearest getFirstOutput] getInst]
  set leaf_input [$leaf_driver findITerm A]
  if {[string match "BUF*" [[$leaf_driver getMaster] getName]] && $leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} {
    set feed [$leaf_input getNet]
  }
  $iterm connect $feed
  lappend sram_feeds [list $inst_name $pin_name $feed]
  puts [format "CTS: %s/%s fed from %s, above %s (%.1f um from its buffer)" $inst_name $pin_name \
    [$feed getName] [$nearest getName] $nearest_distance]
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
    set count [expr {int(round($gap / $step))}]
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
