source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/setup.tcl

# RELEASE 1.0 DATABASE
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RFC_FRAMING_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RFC_FRAMING_SPEF)
}
set ::clock_tree_built 1
source $::env(RFC_SDC)
set_propagated_clock [all_clocks]

# The flow's constraints go with the database unchanged. Loads set below for
# the repair stay in this session.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Framing: release 1.0 database, worst setup %.2f ps, worst hold %.2f ps" $start_setup $start_hold]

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

# LOOKUP
# Names from the netlist carry bus brackets bare; the database escapes them.
proc rfc_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc rfc_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rfc_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The point where a net's signal starts: its driving cell, or its port.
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

# A signal can be taken from its own net or from any net behind plain
# buffers on it, whichever lies nearest.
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
  return $best
}

# PATCH
# eco/cones.py wrote the fan-in cones of the changed and added registers
# from the patched RTL's netlist: eco_gates and eco_registers.
source $::env(RFC_FRAMING_CONES)
set added_cells {}
set new_nets [dict create]
set leaf_pins {}

proc rfc_patch_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

# Added registers first, as scan flops, since the cones read them.
set register_qn [dict create]
foreach entry $eco_registers {
  lassign $entry name kind master pins
  if {$kind ne "added"} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    error "Framing: $name is a $master, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  set qn [odb::dbNet_create $block "${name}_QN"]
  [$flop findITerm QN] connect $qn
  dict set register_qn $name $qn
  lappend added_cells $flop
}

# Every input port meets its input buffer alone, so new logic takes the
# buffer's output.
proc rfc_port_signal {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc rfc_connect {iterm reference} {
  global register_qn leaf_pins
  switch -- [lindex $reference 0] {
    net {
      $iterm connect [rfc_patch_net [lindex $reference 1]]
    }
    register {
      lassign $reference - name pin
      if {[dict exists $register_qn $name]} {
        $iterm connect [dict get $register_qn $name]
        return
      }
      set inst [rfc_find_inst $name]
      if {$inst eq "NULL"} {
        error "Framing: register $name is not in the database"
      }
      lappend leaf_pins [list $iterm [[$inst findITerm $pin] getNet]]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "Framing: port [lindex $reference 1] is not in the database"
      }
      lappend leaf_pins [list $iterm [rfc_port_signal [$bterm getNet]]]
    }
    default {
      error "Framing: no rule for the cone input $reference"
    }
  }
}

foreach entry $eco_gates {
  lassign $entry name master original pins
  set gate [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$gate eq "NULL"} {
    error "Framing: cannot create $name ($master)"
  }
  foreach {pin reference} $pins {
    rfc_connect [$gate findITerm $pin] $reference
  }
  lappend added_cells $gate
}

# Changed registers take their new cone, and the old one is swept below.
set old_nets {}
foreach entry $eco_registers {
  lassign $entry name kind master pins
  set inst [expr {$kind eq "added" ? [$block findInst $name] : [rfc_find_inst $name]}]
  if {$inst eq "NULL"} {
    error "Framing: register $name is not in the database"
  }
  set data [$inst findITerm D]
  if {$kind eq "changed"} {
    lappend old_nets [$data getNet]
    $data disconnect
  }
  rfc_connect $data [dict get $pins D]
}

# DEAD GATES
# A gate whose output no longer reaches a pin or a port is removed, and so on
# up its inputs. Registers, macros and the ports' input buffers are never
# removed: a first run of this ECO removed m_axi_rlast's, and sign-off's
# electrical check then found the pin meeting logic directly.
proc rfc_port_buffer {inst} {
  set input [$inst findITerm A]
  return [expr {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL"
    && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0}]
}

set removed_cells {}
set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    continue
  }
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [rfc_port_buffer $driver]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
        lappend pending $input
      }
    }
    lappend removed_cells "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Framing: [llength $added_cells] cells added, [llength $removed_cells] dead cells removed"

# Taps are listed only now, since buffers of the dead gates are gone. The
# signals themselves come from registers and ports, which the sweep keeps.
set leaf_pins [lmap leaf $leaf_pins {list [lindex $leaf 0] [rfc_taps [lindex $leaf 1]]}]

# FIRST PLACES
# Each new cell goes to the mean of the cells it connects to, taking the
# nearest tap of every signal from outside, until the places settle.
set moving [dict create]
set anchor_points {}
foreach entry $eco_registers {
  lassign $entry name kind
  if {$kind eq "changed"} {
    lappend anchor_points [rfc_xy [rfc_find_inst $name]]
  }
}
set x_sum 0
set y_sum 0
foreach point $anchor_points {
  incr x_sum [lindex $point 0]
  incr y_sum [lindex $point 1]
}
set start_point [list [expr {$x_sum / [llength $anchor_points]}] [expr {$y_sum / [llength $anchor_points]}]]
foreach cell $added_cells {
  dict set moving [$cell getName] $start_point
}

# The two framing flops take m_axi_rlast within the north pins' input budget,
# so they stay beside the fill unit's input registers. The STATUS flop stays
# beside STATUS bit 0. Only the gates around them move.
set anchors [dict create \
  {u_config.framing_delay$_SDFF_PP0_} {u_fill.beat_valid$_SDFF_PP0_} \
  {u_config.framing_level$_SDFF_PP0_} {u_fill.beat_valid$_SDFF_PP0_} \
  {u_config.status_framing$_SDFF_PP0_} {u_config.status_error$_SDFF_PP0_}]
dict for {name neighbour} $anchors {
  dict set moving $name [rfc_xy [rfc_find_inst $neighbour]]
}

proc rfc_cell_neighbours {cell} {
  global moving leaf_pins
  set points {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $moving $name]} {
        lappend points [list moving $name]
      } else {
        lappend points [list fixed [rfc_xy $inst]]
      }
    }
  }
  foreach leaf $leaf_pins {
    lassign $leaf iterm taps
    if {[$iterm getInst] eq $cell} {
      lappend points [list tap $taps]
    }
  }
  return $points
}

set neighbours [dict create]
foreach cell $added_cells {
  dict set neighbours [$cell getName] [rfc_cell_neighbours $cell]
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  dict for {name place} $moving {
    if {[dict exists $anchors $name]} {
      dict set next $name $place
      continue
    }
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach item [dict get $neighbours $name] {
      switch -- [lindex $item 0] {
        moving { set point [dict get $moving [lindex $item 1]] }
        fixed { set point [lindex $item 1] }
        tap { set point [lrange [rfc_nearest_tap [lindex $item 1] $place] 1 2] }
      }
      set x_sum [expr {$x_sum + [lindex $point 0]}]
      set y_sum [expr {$y_sum + [lindex $point 1]}]
      incr count
    }
    if {$count > 0} {
      dict set next $name [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]]
    } else {
      dict set next $name $place
    }
  }
  set moving $next
}

proc rfc_place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach cell $added_cells {
  rfc_place_at $cell [dict get $moving [$cell getName]]
}

# Every input from outside the patch takes its signal's nearest tap.
foreach leaf $leaf_pins {
  lassign $leaf iterm taps
  $iterm connect [lindex [rfc_nearest_tap $taps [rfc_xy [$iterm getInst]]] 0]
}

# CLOCKS AND CHAINS
# The new flops join the groups that hold a flop less than a quarter, one
# each, on a chain of the shorter length. A clk flop goes between two clk
# flops of its chain. A lite_clk flop goes at the start or the end of a chain
# of clk flops, with a lockup latch at the change of tree. Each takes the
# leaf clock net of its group and tree that has a sink nearest to it.
source $::env(RFC_FRAMING_CHAINS_TCL)
set new_total [expr {$flop_total + [dict size $register_qn]}]
set quarter [expr {($new_total + 3) / 4}]
set open_groups {}
for {set group 0} {$group < 4} {incr group} {
  if {$group_count($group) < $quarter} {
    lappend open_groups $group
  }
}
if {[llength $open_groups] != [dict size $register_qn]} {
  error "Framing: [dict size $register_qn] new flops for [llength $open_groups] groups below a quarter"
}

# The gate above a clock net, through the tree's buffers and inverters
proc rfc_clock_gate_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Leaf nets of each group's own gates, by tree
set leaf_nets [dict create]
for {set group 0} {$group < 4} {incr group} {
  foreach tree {clk lite} {
    dict set leaf_nets $tree,$group {}
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks $inst
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set gate [rfc_clock_gate_of $net]
  for {set group 0} {$group < 4} {incr group} {
    foreach tree {clk lite} {
      if {$gate eq $group_gate($tree,$group)} {
        dict lappend leaf_nets $tree,$group [list $net $sinks]
      }
    }
  }
}

proc rfc_leaf_net {tree group point} {
  global leaf_nets
  set best ""
  set best_distance 0
  foreach item [dict get $leaf_nets $tree,$group] {
    lassign $item net sinks
    foreach sink $sinks {
      set distance [rfc_distance [rfc_xy $sink] $point]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# A chain's cells before its lockup latch are lite_clk flops, and all other
# cells are clk flops (flow/scripts/scan_stitch.tcl stitches lite_clk first).
proc rfc_insertions {tree group point} {
  global chain_total chain_group chain_length chain_cells chain_lockups chain_in_gate chain_out_gate
  set shortest 1000000
  for {set chain 0} {$chain < $chain_total} {incr chain} {
    set shortest [expr {min($shortest, $chain_length($chain))}]
  }
  set options {}
  for {set chain 0} {$chain < $chain_total} {incr chain} {
    if {$chain_group($chain) != $group || $chain_length($chain) != $shortest} {
      continue
    }
    set cells $chain_cells($chain)
    set first_clk 0
    if {[llength $chain_lockups($chain)]} {
      set first_clk [expr {[lsearch -exact $cells [lindex $chain_lockups($chain) end]] + 1}]
    }
    if {$tree eq "clk"} {
      for {set index $first_clk} {$index < [llength $cells] - 1} {incr index} {
        set before [rfc_xy [rfc_find_inst [lindex $cells $index]]]
        set after [rfc_xy [rfc_find_inst [lindex $cells [expr {$index + 1}]]]]
        set cost [expr {[rfc_distance $before $point] + [rfc_distance $point $after] - [rfc_distance $before $after]}]
        lappend options [list $cost $chain [lindex $cells $index] [lindex $cells [expr {$index + 1}]]]
      }
    } elseif {![llength $chain_lockups($chain)]} {
      set in_gate [rfc_xy [rfc_find_inst $chain_in_gate($chain)]]
      set out_gate [rfc_xy [rfc_find_inst $chain_out_gate($chain)]]
      set first [rfc_xy [rfc_find_inst [lindex $cells 0]]]
      set last [rfc_xy [rfc_find_inst [lindex $cells end]]]
      lappend options [list [expr {[rfc_distance $in_gate $point] + [rfc_distance $point $first] - [rfc_distance $in_gate $first]}] \
        $chain - [lindex $cells 0]]
      lappend options [list [expr {[rfc_distance $last $point] + [rfc_distance $point $out_gate] - [rfc_distance $last $out_gate]}] \
        $chain [lindex $cells end] -]
    }
  }
  return [lindex [lsort -integer -index 0 $options] 0]
}

set new_flops {}
foreach entry $eco_registers {
  lassign $entry name kind
  if {$kind eq "added"} {
    set flop [$block findInst $name]
    set tree [expr {[string match *status_* $name] ? "lite" : "clk"}]
    lappend new_flops [list $name $flop $tree]
  }
}

# The group of each new flop: the assignment with the least added scan wire.
proc rfc_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [rfc_permutations $rest] {
      lappend result [list $item {*}$tail]
    }
  }
  return $result
}

set best_plan ""
set best_cost 0
foreach order [rfc_permutations $open_groups] {
  set plan {}
  set cost 0
  foreach item $new_flops group $order {
    lassign $item name flop tree
    set option [rfc_insertions $tree $group [rfc_xy $flop]]
    if {$option eq ""} {
      set cost 1e12
      break
    }
    set cost [expr {$cost + [lindex $option 0]}]
    lappend plan [list $name $flop $tree $group $option]
  }
  if {$best_plan eq "" || $cost < $best_cost} {
    set best_plan $plan
    set best_cost $cost
  }
}

proc rfc_scan_input_net {name} {
  global block
  if {$name eq "-"} {
    return ""
  }
  set inst [rfc_find_inst $name]
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [[$inst findITerm D] getNet]
  }
  if {[string match AND2* [[$inst getMaster] getName]]} {
    return [[$inst findITerm A] getNet]
  }
  return [[$inst findITerm SI] getNet]
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set insertions [open $::env(RESULTS_DIR)/framing_chains.txt w]
puts $insertions "# chain, cell before, new cells (written by eco/framing.tcl)"
foreach item $best_plan {
  lassign $item name flop tree group option
  lassign $option cost chain before after
  set point [rfc_xy $flop]

  set clock_net [rfc_leaf_net $tree $group $point]
  [$flop findITerm CLK] connect $clock_net

  # Scan enable from the nearest chain flop's own net
  set neighbour [rfc_find_inst [expr {$before eq "-" ? $after : $before}]]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

  set following [expr {$after eq "-" ? $chain_out_gate($chain) : $after}]
  set following_inst [rfc_find_inst $following]
  set following_pin [expr {$after eq "-" ? "A" : "SI"}]
  set stage [[$following_inst findITerm $following_pin] getNet]
  [$following_inst findITerm $following_pin] disconnect

  set entry [list $chain $before]
  if {$tree eq "clk"} {
    [$flop findITerm SI] connect $stage
    [$following_inst findITerm $following_pin] connect [[$flop findITerm QN] getNet]
    lappend entry "$name:flop"
  } else {
    set latch_name "scan_chain_${chain}_lockup_0"
    set latch [odb::dbInst_create $block $latch_master $latch_name]
    lappend added_cells $latch
    set latch_out [odb::dbNet_create $block "${latch_name}_out"]
    [$latch findITerm Q] connect $latch_out
    if {$before eq "-"} {
      # scan_in gate, new lite_clk flop, latch on its clock, first clk flop
      [$flop findITerm SI] connect $stage
      [$latch findITerm D] connect [[$flop findITerm QN] getNet]
      [$latch findITerm CLK] connect $clock_net
      [$following_inst findITerm $following_pin] connect $latch_out
      lappend entry "$name:flop" "$latch_name:lockup:[$clock_net getName]"
      set other [rfc_xy $following_inst]
    } else {
      # last clk flop, latch on its clock, new lite_clk flop, scan_out gate
      set previous [rfc_find_inst $before]
      [$latch findITerm D] connect $stage
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$flop findITerm SI] connect $latch_out
      [$following_inst findITerm $following_pin] connect [[$flop findITerm QN] getNet]
      lappend entry "$latch_name:lockup:[[[$previous findITerm CLK] getNet] getName]" "$name:flop"
      set other [rfc_xy $previous]
    }
    # The latch sits beside the flop whose clock it takes, so that its clock
    # pin adds no wire to that leaf; the long wire is then its output, a
    # shift path. Run framing had placed it halfway, 51 um from status
    # framing on that flop's lite_clk leaf, which delayed the leaf's capture
    # edge by 4.9 ps in shift mode (u_config.aw_addr[5]: 11.87 to 6.97 ps).
    rfc_place_at $latch [expr {$before eq "-" ? $point : $other}]
  }
  puts $insertions [join $entry " "]
  puts [format "Framing: %s on %s of group %d, clock %s, chain %d after %s (%.1f um more scan wire)" \
    $name $tree $group [$clock_net getName] $chain $before [rfc_um $cost]]
}
close $insertions

# A new flop at a functional port must arrive within the port skew limit,
# like release 1.0's port registers: it moves to a nearer-mean leaf if not.
source $::env(FLOW_SCRIPTS)/port_skew.tcl
set skew_moves {}
foreach clock {clk lite_clk} {
  set limit [expr {0.05 * [get_property [get_clocks $clock] period] * 1e-12}]
  lappend skew_moves {*}[rfc_port_skew_moves $clock slow $limit]
}
rfc_apply_moves $skew_moves
puts "Framing: [llength $skew_moves] port registers moved to another leaf"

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

foreach net [rfc_changed_nets] {
  set box ""
  set x0 ""
  foreach iterm [$net getITerms] {
    lassign [rfc_xy [$iterm getInst]] x y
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

# Start cells are held while setup is repaired, so that only new cells
# change size. Hold is repaired at the register and latch inputs on changed
# nets alone, with buffers at the load pin, to the flow's margin plus the
# 2.4 ps that detailed routing took from the hold ECO of release 1.0. The
# repair_timing command would also take the start database's endpoints
# between its worst hold and that margin.
report_worst_slack -max
report_worst_slack -min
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

# Pin slacks from get_property are in ps already, as the SDC's units are.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 2.4}]
set hold_pins {}
foreach net [rfc_changed_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set new_path [expr {![dict exists $start_pins [$net getName]] || ![dict exists $start_cells [$inst getName]]}]
    if {$new_path && [[$inst getMaster] isSequential] && [$iterm isInputSignal] && $pin ni {CLK SE}} {
      lappend hold_pins "[$inst getName]/$pin"
    }
  }
}
set hold_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set short {}
  foreach name $hold_pins {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack ne "INF" && $slack < $hold_margin} {
      lappend short $name
    }
  }
  if {![llength $short]} {
    break
  }
  foreach name $short {
    set pin [get_pins $name]
    set inst [rfc_find_inst [file dirname $name]]
    set iterm [$inst findITerm [file tail $name]]
    lassign [rfc_xy $inst] x y
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin -location [list [rfc_um $x] [rfc_um $y]] \
      -buffer_name eco_framing_hold_$hold_buffers -net_name eco_framing_hold_net_$hold_buffers
    set_load 1.0 [get_nets [[$iterm getNet] getName]]
    incr hold_buffers
  }
}
puts [format "Framing: %d hold buffers on %d register and latch inputs, repaired to %.1f ps" \
  $hold_buffers [llength $hold_pins] $hold_margin]
foreach name $hold_pins {
  set slack [get_property [get_pins $name] slack_min]
  if {$slack ne "INF" && $slack < $hold_margin} {
    puts [format "Framing: %s keeps %.2f ps of hold" $name $slack]
  }
}
report_worst_slack -max
report_worst_slack -min

# Repair buffers take the patch's prefix, like every other new cell.
set repair_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match eco_framing_* $name]
      && ![dict exists $register_qn $name] && ![string match scan_chain_* $name]} {
    $inst rename "eco_framing_repair_$repair_count"
    incr repair_count
  }
}
puts "Framing: $repair_count repair buffers"
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added_cells $inst
  }
}

# HOLD ON TOUCHED PATHS
# The ECO takes a little hold from paths that it touches: release 1.0's hold
# ECO lost up to 2.4 ps in rerouting, and a first run of this ECO took
# 0.9 ps from the start database's worst endpoint (u_config.w_data[2]). The
# new lite_clk flop had loaded its branch of the clock tree, which delayed
# its capture edge by 0.6 ps, and one of its nets was routed again. Run
# framing then lost 4.9 ps in shift mode on the lite_clk leaf that took the
# new flop and, 51 um away, the lockup latch (u_config.aw_addr[5]). Shift
# mode times every input against the clk tree's mean arrival, so a later
# lite_clk capture edge shows there and not in this session's func-mode
# constraints: eco/shift_hold.tcl lists the start database's shift-mode hold
# at the fast corner for this step.
#
# A register input gets a buffer at the pin first when, in func mode (this
# session) or in shift mode (the start database's list), its hold is under:
# - the start's worst plus 5.0 ps, if its clock leaf gained a sink (the
#   loss measured in run framing bounds it);
# - the start's worst plus 2.4 ps, if it is on a net of a cell beside a new
#   one (rerouted) or on a sibling leaf of one that gained a sink (a branch
#   that gained a sink delays its sibling leaves too);
# - the start's worst plus 1.0 ps anywhere in the design.
set shift_hold [dict create]
set shift_file [open $::env(RFC_FRAMING_SHIFT_HOLD)]
foreach line [split [read $shift_file] \n] {
  if {[llength $line] == 2 && ![string match #* $line]} {
    dict set shift_hold [lindex $line 0] [lindex $line 1]
  }
}
close $shift_file
if {![dict size $shift_hold]} {
  error "Framing: no shift-mode hold figures in $::env(RFC_FRAMING_SHIFT_HOLD)"
}
set shift_start [tcl::mathfunc::min {*}[dict values $shift_hold]]
puts [format "Framing: shift-mode hold of the start database %.2f ps at its worst, %d inputs listed" \
  $shift_start [dict size $shift_hold]]

# Guard levels over the start's worst, by register input (ITerm)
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
foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max [expr {$start_hold + 1.0}]] {
  set name [get_full_name [get_property $path endpoint]]
  set slash [string last / $name]
  set inst [rfc_find_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash > 0 && $inst ne "NULL"} {
    rfc_guard_add [$inst findITerm [string range $name [expr {$slash + 1}] end]] 1.0
  }
}
dict for {name slack} $shift_hold {
  if {$slack < $shift_start + 1.0} {
    set slash [string last / $name]
    set inst [rfc_find_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      rfc_guard_add [$inst findITerm [string range $name [expr {$slash + 1}] end]] 1.0
    }
  }
}
dict for {name net} [rfc_neighbour_nets $added_cells] {
  foreach iterm [$net getITerms] {
    rfc_guard_add $iterm 2.4
  }
}
proc rfc_clock_sinks {net} {
  set pins {}
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK"} {
      lappend pins {*}[[$sink getInst] getITerms]
    }
  }
  return $pins
}
set gained {}
foreach cell $added_cells {
  set clock_pin [$cell findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend gained [$clock_pin getNet]
}
foreach leaf [lsort -unique $gained] {
  foreach iterm [rfc_clock_sinks $leaf] {
    rfc_guard_add $iterm 5.0
  }
  # Sibling leaves: the other nets that the leaf's driver's input net drives
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    foreach branch [[$input getNet] getITerms] {
      set output [[$branch getInst] findITerm Y]
      if {![$branch isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL" || [$output getNet] eq $leaf} {
        continue
      }
      foreach sibling [rfc_clock_sinks [$output getNet]] {
        rfc_guard_add $sibling 2.4
      }
    }
  }
}

set guarded 0
dict for {iterm level} $guard_level {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getNet] eq "NULL" || ![[$inst getMaster] isSequential] || ![$iterm isInputSignal] || $pin in {CLK SE}} {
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
    -location [list [rfc_um $x] [rfc_um $y]] -buffer_name eco_framing_guard_$guarded -net_name eco_framing_guard_net_$guarded
  set_load 1.0 [get_nets [[$iterm getNet] getName]]
  puts [format "Framing: %s held %s ps in func mode and %s ps in shift mode (guard %.1f ps over the worst), now %.2f ps in func mode" \
    $name $slack [expr {[dict exists $shift_hold $name] ? [dict get $shift_hold $name] : "over the list's limit"}] $level \
    [get_property [get_pins $name] slack_min]]
  incr guarded
}
puts [format "Framing: %d buffers on touched paths" $guarded]
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added_cells $inst
  }
}

# FILL AROUND THE NEW CELLS
# Fill cells within 4 um and two rows of each first place give way.
# All other fill stays, so the legalizer can only use the space freed here.
set window_x [rfc_dbu 4.0]
set window_y [rfc_dbu 0.6]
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
puts "Framing: [llength $fill_removed] fill cells lifted around the new cells"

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
puts "Framing: [expr {[llength $fill_removed] - [llength $fill_gone]}] fill cells back in place,\
  [llength $fill_gone] under new cells removed"
check_placement -verbose

# WIRES TO REDO
# Every net whose pins changed, or whose cells are new, resized or moved,
# loses its wires. So do the nets of the cells beside each new, resized or
# moved cell, in its row and the rows above and below, whose pins may have
# lost the access points that their old wires used (DRT-1231).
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
puts "Framing: [llength $touched] new, resized or moved cells, $own_nets of their nets and\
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
set listing [open $::env(REPORTS_DIR)/7_framing_cells.txt w]
foreach inst $touched {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    puts $listing "changed $name [rfc_cell_state $inst] was [dict get $start_cells $name]"
  } else {
    puts $listing "added $name [[$inst getMaster] getName]"
  }
}
foreach cell $removed_cells {
  puts $listing "removed $cell"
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

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_framing_congestion.rpt
set attempt 1
while {[catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/7_framing_drc.rpt -output_maze $::env(RESULTS_DIR)/7_framing_maze.log -verbose 1
} message]} {
  puts "Framing: detailed routing attempt $attempt stopped: $message"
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
    error "Framing: detailed routing failed: $message"
  }
  if {[llength $named] == 0 || $attempt >= 3} {
    error "Framing: detailed routing failed after $attempt attempts: $message"
  }
  puts "Framing: routing again after destroying the wires of [llength $named] named nets"
  rfc_destroy_wires $named
  incr attempt
}
if {![design_is_routed]} {
  error "Framing: nets left unrouted"
}

# FILL
filler_placement -prefix eco_framing_fill_ $::env(FILL_CELLS)
check_placement
global_connect

# CHAIN DESCRIPTION
exec python3 $::env(PROJECT_ROOT)/eco/chains.py update $::env(RFC_FRAMING_CHAINS) \
  $::env(RESULTS_DIR)/framing_chains.txt --out $::env(RESULTS_DIR)/scan_chains.json >@ stdout

write_db $::env(RESULTS_DIR)/6_1_fill.odb
