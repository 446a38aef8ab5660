proc hilbert {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc curve_order {items core} {
  set size 256
  set cell [expr {max([$core dx], [$core dy]) / $size + 1}]
  set keyed {}
  foreach item $items {
    lassign $item name x y
    lappend keyed [list $name $x $y [hilbert $size [expr {($x - [$core xMin]) / $cell}] [expr {($y - [$core yMin]) / $cell}]]]
  }
  return [lsort -integer -index 3 $keyed]
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc remove_dead_cone {inst} {
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    set inputs {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    odb::dbInst_destroy $cell
    foreach net $inputs {
      set drivers {}
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr sinks
        }
      }
      if {$sinks == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        lappend pending {*}$drivers
      }
    }
  }
}

proc share_out {flops gates allocation box core depth} {
  set groups [llength $allocation]
  set count [llength $flops]
  lassign $box x_min y_min x_max y_max
  set x_middle [expr {($x_min + $x_max) / 2}]
  set y_middle [expr {($y_min + $y_max) / 2}]
  for {set child 0} {$child < 4} {incr child} {
    set child_flops($child) {}
    for {set group 0} {$group < $groups} {incr group} {
      set child_gates($child,$group) 0
      set given($child,$group) 0
    }
  }
  foreach item $flops {
    lassign $item name x y
    lappend child_flops([expr {($x >= $x_middle) + 2 * ($y >= $y_middle)}]) $item
  }

  # leaf dealing
  set largest [tcl::mathfunc::max {*}[lmap child {0 1 2 3} {llength $child_flops($child)}]]
  if {$count <= 32 || $depth >= 12 || $largest == $count} {
    set pairs {}
    for {set group 0} {$group < $groups} {incr group} {
      set dealt($group) 0
    }
    foreach item [curve_order $flops $core] {
      set chosen -1
      for {set group 0} {$group < $groups} {incr group} {
        set share [lindex $allocation $group]
        if {$dealt($group) >= $share} {
          continue
        }
        set lag [expr {double($share - $dealt($group)) / $share}]
        if {$chosen < 0 || $lag > $most} {
          set chosen $group
          set most $lag
        }
      }
      lappend pairs [list [lindex $item 0] $chosen]
      incr dealt($chosen)
    }
    return $pairs
  }

  # quarter shares
  # Quarters take one flop each in turn, each for the group furthest below its
  # part of that quarter, so no quarter is left with the last groups only.
  set total [expr {$count + [llength $gates]}]
  for {set group 0} {$group < $groups} {incr group} {
    set remaining($group) [lindex $allocation $group]
    set node_total($group) $remaining($group)
  }
  foreach item $gates {
    lassign $item x y group
    set child [expr {($x >= $x_middle) + 2 * ($y >= $y_middle)}]
    incr child_gates($child,$group)
    incr node_total($group)
    lappend gate_list($child) $item
  }
  for {set child 0} {$child < 4} {incr child} {
    set slots($child) [llength $child_flops($child)]
    set child_total($child) $slots($child)
    for {set group 0} {$group < $groups} {incr group} {
      incr child_total($child) $child_gates($child,$group)
    }
  }
  set left $count
  while {$left > 0} {
    for {set child 0} {$child < 4} {incr child} {
      if {$slots($child) == 0} {
        continue
      }
      set chosen -1
      for {set group 0} {$group < $groups} {incr group} {
        if {$remaining($group) == 0} {
          continue
        }
        set short [expr {double($node_total($group)) * $child_total($child) / $total - $child_gates($child,$group) - $given($child,$group)}]
        if {$chosen < 0 || $short > $most} {
          set chosen $group
          set most $short
        }
      }
      incr given($child,$chosen)
      incr remaining($chosen) -1
      incr slots($child) -1
      incr left -1
    }
  }
  set boxes [list \
    [list $x_min $y_min $x_middle $y_middle] [list $x_middle $y_min $x_max $y_middle] \
    [list $x_min $y_middle $x_middle $y_max] [list $x_middle $y_middle $x_max $y_max]]
  set pairs {}
  for {set child 0} {$child < 4} {incr child} {
    if {[llength $child_flops($child)] == 0} {
      continue
    }
    set shares {}
    for {set group 0} {$group < $groups} {incr group} {
      lappend shares $given($child,$group)
    }
    set inside [expr {[info exists gate_list($child)] ? $gate_list($child) : {}}]
    lappend pairs {*}[share_out $child_flops($child) $inside $shares [lindex $boxes $child] $core [expr {$depth + 1}]]
  }
  return $pairs
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_names {names} {
  set quoted {}
  foreach name $names {
    lappend quoted [json_string $name]
  }
  return "\[[join $quoted {, }]\]"
}

set block [ord::get_db_block]
set db [ord::get_db]
set group_count 4
set chains_per_group 4
set core [$block getCoreArea]

# GROUP GATES
set gate_pattern {^u_scan_ctrl\.g_group\\?\[([0-9]+)\\?\]\.u_(clk|lite)_gate\.}
set functional_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $gate_pattern [$inst getName] -> group root]} {
    set group_gate($root,$group) $inst
    # Kept through the floorplan while they had no load, now released.
    $inst setDoNotTouch 0
  } else {
    lappend functional_gates $inst
  }
}

foreach root {clk lite} {
  set root_net($root) [[$group_gate($root,0) findITerm CLK] getNet]
}
for {set group 0} {$group < $group_count} {incr group} {
  foreach root {clk lite} {
    if {![info exists group_gate($root,$group)]} {
      error "scan stitch: no $root group gate for group $group"
    }
    set gate $group_gate($root,$group)
    if {[[$gate findITerm CLK] getNet] ne $root_net($root)} {
      error "scan stitch: [$gate getName] is not on the $root root"
    }
    set clock [[$gate findITerm GCLK] getNet]
    if {$clock eq "NULL"} {
      set clock [odb::dbNet_create $block "scan_${root}_group_$group"]
      [$gate findITerm GCLK] connect $clock
    }
    set group_clock($root,$group) $clock
    set gate_of_clock([$clock getName]) [list free $root]
  }
  set test_enable($group) [[$group_gate(clk,$group) findITerm SE] getNet]
  if {[[$group_gate(lite,$group) findITerm SE] getNet] ne $test_enable($group)} {
    error "scan stitch: group $group gates have different test enables"
  }
}
for {set group 1} {$group < $group_count} {incr group} {
  for {set other 0} {$other < $group} {incr other} {
    if {$test_enable($group) eq $test_enable($other)} {
      error "scan stitch: groups $other and $group share a test enable"
    }
  }
}

# FUNCTIONAL GATES
foreach gate $functional_gates {
  set clock_in [[$gate findITerm CLK] getNet]
  set root [expr {$clock_in eq $root_net(clk) ? "clk" : ($clock_in eq $root_net(lite) ? "lite" : "")}]
  if {$root eq ""} {
    error "scan stitch: [$gate getName] hangs on neither clock root"
  }
  set gate_flops([$gate getName]) {}
  set gate_of_clock([[[$gate findITerm GCLK] getNet] getName]) [list [$gate getName] $root]
}

# SCAN FLOPS
set keep_off [expr {[info exists ::env(RFC_SCAN_KEEP_OFF)] ? $::env(RFC_SCAN_KEEP_OFF) : "u_scan_ctrl.*"}]
set free_flops {}
set sequencer {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match $keep_off $name]} {
    lappend sequencer $name
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    error "scan stitch: $name is not a scan flop"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![info exists gate_of_clock([$clock getName])]} {
    error "scan stitch: $name is clocked by no known gate"
  }
  lassign $gate_of_clock([$clock getName]) gate root
  set box [$inst getBBox]
  set flop_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
  set flop_root($name) $root
  set flop_inst($name) $inst
  if {$gate eq "free"} {
    lappend free_flops [list $name $flop_x($name) $flop_y($name)]
  } else {
    lappend gate_flops($gate) $name
  }
  incr flop_count
}

# GROUP TARGETS
for {set group 0} {$group < $group_count} {incr group} {
  set target($group) [expr {$flop_count / $group_count + ($group < $flop_count % $group_count ? 1 : 0)}]
  set load($group) 0
  set group_gates($group) {}
  set group_flops($group) {}
}

# GATE ASSIGNMENT
# Gates go whole, largest first, each to the group with the fewest gate flops
# near it, then to the lightest group. Gates that stand together are so shared
# evenly, and the free flops make up the rest.
set gate_items {}
foreach gate $functional_gates {
  set name [$gate getName]
  set count [llength $gate_flops($name)]
  if {$count == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach flop $gate_flops($name) {
    incr sum_x $flop_x($flop)
    incr sum_y $flop_y($flop)
  }
  set gate_x($name) [expr {$sum_x / $count}]
  set gate_y($name) [expr {$sum_y / $count}]
  lappend gate_items [list $name $gate_x($name) $gate_y($name)]
}
set gate_order {}
foreach item [curve_order $gate_items $core] {
  set name [lindex $item 0]
  lappend gate_order [list $name [llength $gate_flops($name)]]
}
set radius [expr {sqrt(double([$core dx]) * [$core dy]) / 8}]
foreach item [lsort -integer -decreasing -index 1 $gate_order] {
  lassign $item name count
  set chosen -1
  for {set group 0} {$group < $group_count} {incr group} {
    if {$load($group) + $count > $target($group)} {
      continue
    }
    set near 0
    foreach other $group_gates($group) {
      if {hypot($gate_x($other) - $gate_x($name), $gate_y($other) - $gate_y($name)) < $radius} {
        incr near [llength $gate_flops($other)]
      }
    }
    if {$chosen < 0 || $near < $chosen_near || ($near == $chosen_near && $load($group) < $load($chosen))} {
      set chosen $group
      set chosen_near $near
    }
  }
  if {$chosen < 0} {
    error "scan stitch: gate $name fits into no group"
  }
  lappend group_gates($chosen) $name
  lappend group_flops($chosen) {*}$gate_flops($name)
  incr load($chosen) $count
}

# FREE FLOP DEALING
# The core is split into quarters, and those again, down to about 32 free
# flops. At every level each quarter's free flops are shared so that every
# group holds its part of the quarter with the gate flops counted, which keeps
# the groups even at every scale and makes up for whole gates nearby.
set allocation {}
set gate_points {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend allocation [expr {$target($group) - $load($group)}]
  foreach name $group_flops($group) {
    lappend gate_points [list $flop_x($name) $flop_y($name) $group]
  }
}
set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach pair [share_out $free_flops $gate_points $allocation $box $core 0] {
  lassign $pair name group
  lappend group_flops($group) $name
}

# CLOCK AND TEST ENABLE REWIRING
for {set group 0} {$group < $group_count} {incr group} {
  foreach name $group_flops($group) {
    set flop_group($name) $group
  }
  foreach gate $group_gates($group) {
    set enable_pin [[$block findInst $gate] findITerm SE]
    $enable_pin disconnect
    $enable_pin connect $test_enable($group)
  }
}
foreach item $free_flops {
  set name [lindex $item 0]
  set clock_pin [$flop_inst($name) findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $group_clock($flop_root($name),$flop_group($name))
}

# CHAIN ORDER
# Each group's lite_clk flops come first, walked back along the curve, then its
# clk flops from the start of the curve. A chain then changes tree at most
# once, and there the two walks meet.
for {set group 0} {$group < $group_count} {incr group} {
  set items(lite) {}
  set items(clk) {}
  foreach name $group_flops($group) {
    lappend items($flop_root($name)) [list $name $flop_x($name) $flop_y($name)]
  }
  set order {}
  foreach item [lreverse [curve_order $items(lite) $core]] {
    lappend order [lindex $item 0]
  }
  foreach item [curve_order $items(clk) $core] {
    lappend order [lindex $item 0]
  }
  set size [llength $order]
  set start 0
  for {set index 0} {$index < $chains_per_group} {incr index} {
    set chain [expr {$group * $chains_per_group + $index}]
    set length [expr {$size / $chains_per_group + ($index < $size % $chains_per_group ? 1 : 0)}]
    set chain_flops($chain) [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }
}

# STITCHING
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]
set chain_count [expr {$group_count * $chains_per_group}]
set lockup_count 0
set total_wire 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $chain_flops($chain)
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # scan_in behind scan_mode
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "scan stitch: no scan ports for chain $chain"
  }
  set in_net [$port_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $port_in connect $in_net
  }
  set in_gate [odb::dbInst_create $block $and_master "scan_chain_${chain}_in_gate"]
  [$in_gate findITerm A] connect $in_net
  [$in_gate findITerm B] connect $scan_mode
  set stage [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$in_gate findITerm Y] connect $stage
  place_near $in_gate $flop_x($first) $flop_y($first)

  # flop to flop, with a lockup latch at a change of tree
  set cells {}
  set lockups {}
  set previous ""
  foreach name $flops {
    if {$previous ne "" && $flop_root($name) ne $flop_root($previous)} {
      set latch [odb::dbInst_create $block $latch_master "scan_chain_${chain}_lockup_[llength $lockups]"]
      [$latch findITerm D] connect $stage
      [$latch findITerm CLK] connect [[$flop_inst($previous) findITerm CLK] getNet]
      set stage [odb::dbNet_create $block "[$latch getName]_out"]
      [$latch findITerm Q] connect $stage
      place_near $latch [expr {($flop_x($previous) + $flop_x($name)) / 2}] [expr {($flop_y($previous) + $flop_y($name)) / 2}]
      lappend cells [$latch getName]
      lappend lockups [list [$latch getName] $previous $name [[[$latch findITerm CLK] getNet] getName]]
      incr lockup_count
    }
    if {$previous ne ""} {
      incr total_wire [expr {abs($flop_x($name) - $flop_x($previous)) + abs($flop_y($name) - $flop_y($previous))}]
    }
    set inst $flop_inst($name)
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $stage
    set enable_pin [$inst findITerm SE]
    $enable_pin disconnect
    $enable_pin connect $scan_enable
    set stage [[$inst findITerm QN] getNet]
    if {$stage eq "NULL"} {
      set stage [odb::dbNet_create $block "scan_chain_${chain}_[llength $cells]"]
      [$inst findITerm QN] connect $stage
    }
    lappend cells $name
    set previous $name
  }

  # scan_out behind scan_mode, in place of the tie
  set out_net [$port_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead_cone $driver
    }
  }
  set out_gate [odb::dbInst_create $block $and_master "scan_chain_${chain}_out_gate"]
  [$out_gate findITerm A] connect $stage
  [$out_gate findITerm B] connect $scan_mode
  [$out_gate findITerm Y] connect $out_net
  place_near $out_gate $flop_x($last) $flop_y($last)

  set chain_cells($chain) $cells
  set chain_lockups($chain) $lockups
  set chain_gates($chain) [list [$in_gate getName] [$out_gate getName]]
}

# REPORT
set microns [$block getDbUnitsPerMicron]
puts "Scan stitch: $flop_count flops in $chain_count chains, [llength $sequencer] kept off, $lockup_count lockup latches"
for {set group 0} {$group < $group_count} {incr group} {
  set quarters {0 0 0 0}
  foreach name $group_flops($group) {
    set quarter [expr {($flop_x($name) > [$core xCenter]) + 2 * ($flop_y($name) > [$core yCenter])}]
    lset quarters $quarter [expr {[lindex $quarters $quarter] + 1}]
  }
  puts [format "  group %d: %d flops, %d gates, south-west %d south-east %d north-west %d north-east %d" \
    $group [llength $group_flops($group)] [llength $group_gates($group)] {*}$quarters]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts [format "  chain %2d: %d flops, %d lockup" $chain [llength $chain_flops($chain)] [llength $chain_lockups($chain)]]
}
puts [format "  flop to flop distance %.0f um" [expr {double($total_wire) / $microns}]]

# CHAIN DESCRIPTION
set max_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set max_length [expr {max($max_length, [llength $chain_flops($chain)])}]
}
set description [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $description "\{"
puts $description "  \"design\": [json_string [$block getName]],"
puts $description "  \"scan_enable\": \"scan_en\",\n  \"scan_mode\": \"scan_mode\",\n  \"test_clock\": \"test_clk\","
puts $description "  \"flop_count\": $flop_count,"
puts $description "  \"sequencer\": \{"
puts $description "    \"instances\": [json_names [lsort $sequencer]],"
puts $description "    \"clock\": \"test_clk\",\n    \"cleared_while\": \"scan_en low\",\n    \"cleared_to_group\": 0"
puts $description "  \},"
set edges {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend edges "\{\"edge\": [expr {$group + 1}], \"group\": $group\}"
}
puts $description "  \"shift_sequence\": \{"
puts $description "    \"edges\": \[[join $edges {, }]\],"
puts $description "    \"repeat\": $group_count,"
puts $description "    \"edges_per_load\": [expr {$group_count * $max_length}],"
puts $description "    \"capture\": \"all groups\""
puts $description "  \},"
puts $description "  \"groups\": \["
for {set group 0} {$group < $group_count} {incr group} {
  puts $description "    \{"
  puts $description "      \"index\": $group,"
  puts $description "      \"test_enable\": [json_string [$test_enable($group) getName]],"
  puts $description "      \"group_gates\": \{\"clk\": [json_string [$group_gate(clk,$group) getName]], \"lite_clk\": [json_string [$group_gate(lite,$group) getName]]\},"
  puts $description "      \"gates\": [json_names $group_gates($group)],"
  puts $description "      \"flop_count\": [llength $group_flops($group)],"
  puts $description "      \"flops\": [json_names $group_flops($group)]"
  puts $description "    \}[expr {$group < $group_count - 1 ? "," : ""}]"
}
puts $description "  \],"
puts $description "  \"chains\": \["
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength $chain_flops($chain)]
  set latches {}
  foreach lockup $chain_lockups($chain) {
    lassign $lockup latch after before clock
    lappend latches "\{\"instance\": [json_string $latch], \"after\": [json_string $after], \"before\": [json_string $before], \"clock\": [json_string $clock]\}"
  }
  puts $description "    \{"
  puts $description "      \"index\": $chain,"
  puts $description "      \"group\": [expr {$chain / $chains_per_group}],"
  puts $description "      \"scan_in\": \"scan_in\[$chain\]\",\n      \"scan_out\": \"scan_out\[$chain\]\","
  puts $description "      \"length\": $length,"
  puts $description "      \"inversion_parity\": [expr {$length % 2}],"
  puts $description "      \"input_gate\": [json_string [lindex $chain_gates($chain) 0]],"
  puts $description "      \"output_gate\": [json_string [lindex $chain_gates($chain) 1]],"
  puts $description "      \"lockup_latches\": \[[join $latches {, }]\],"
  puts $description "      \"cells\": [json_names $chain_cells($chain)]"
  puts $description "    \}[expr {$chain < $chain_count - 1 ? "," : ""}]"
}
puts $description "  \]"
puts $description "\}"
close $description
