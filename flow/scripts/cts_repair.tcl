source $::env(FLOW_SCRIPTS)/clock.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM joins the leaf net of its old clock net whose buffer lies nearest
# its clock pin, so that it is clocked with the registers around it.
dict for {inst_name pin} $::rfc_sram_clocks {
  lassign $pin pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set nearest NULL
  set nearest_distance 0
  foreach leaf [rfc_clock_leaves [$block findNet $net_name]] {
    set distance [rfc_driver_distance $leaf $iterm]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  $iterm connect $nearest
  puts [format "CTS: %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name [$nearest getName] $nearest_distance]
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
