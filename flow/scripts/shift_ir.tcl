# DESIGN
foreach lib $::env(RFC_LIBS) {
  read_liberty $lib
}
read_db $::env(RFC_ODB)
read_sdc $::env(RFC_SDC)

# SUPPLY PINS
# Cells that scan stitching and repair add after the grid get their supply
# pins only at the flow's next global_connect. They are joined here, in this
# session alone, so that their current reaches the grid.
set block [ord::get_db_block]
proc loose_supply_pins {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
set joined [loose_supply_pins $block]
global_connect
if {[loose_supply_pins $block]} {
  error "shift IR: [loose_supply_pins $block] supply pins stay unconnected after global_connect"
}

# FEED POINTS
# The tool moves a point that misses its net's M9 wires to the nearest node
# without a word, so every point must lie on a strap of its own net.
set work $::env(RFC_WORK)
set microns [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set channel [open $work/$net.vsrc]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line ,] x_um y_um
    set x [expr {round($x_um * $microns)}]
    set y [expr {round($y_um * $microns)}]
    set on_strap 0
    foreach strap $straps {
      lassign $strap left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      error "shift IR: feed point ($x_um, $y_um) um lies on no M9 strap of $net"
    }
  }
  close $channel
}

# PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_SCRIPTS)/final_rc.tcl
if {[info exists ::env(RFC_SPEF)]} {
  read_spef $::env(RFC_SPEF)
  report_parasitic_annotation -report_unannotated > $work/unannotated.txt

  # Drivers with nothing to drive (the tree's dummy loads, unread inputs)
  # have no wires and so no parasitics; only the loaded ones count.
  set loaded 0
  set channel [open $work/unannotated.txt]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [llength $name] != 1} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 0} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] != 0} {
      set net [get_nets -quiet $name]
    } else {
      error "shift IR: unannotated driver $name is neither a pin nor a port"
    }
    if {[llength $net] == 0} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      incr loaded
    }
  }
  close $channel
  set annotation [open $work/parasitics.txt w]
  puts $annotation "Found $loaded unannotated loaded drivers."
  puts $annotation "Nets [llength [get_nets *]]"
  close $annotation
} else {
  estimate_parasitics -placement
}

# STAGGER
# Each group gate of the test sequencer opens on one test_clk cycle in
# turn, so every gated branch pulses once in as many cycles as there are
# groups.
set test_clock [get_clocks test_clk]
if {[llength $test_clock] != 1} {
  error "shift IR: the shift SDC defines no test_clk"
}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_ctrl\.g_group\\?\[([0-9]+)\\?\]\.u_(clk|lite)_gate\.} [$inst getName] -> group root]} {
    dict lappend groups $group $root
  }
}
set group_count [dict size $groups]
dict for {group roots} $groups {
  if {[lsort $roots] ne {clk lite}} {
    error "shift IR: group $group has gates on [lsort $roots], expected clk and lite"
  }
}
if {$group_count < 2} {
  error "shift IR: found $group_count scan groups"
}

# CELLS BY ROLE
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

set chain_cells {}
set sequencer {}
set gates {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isSequential]} {
    continue
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$inst findITerm SI] ne "NULL" || [string match scan_chain_*_lockup_* $name]} {
    lappend chain_cells $inst
  } elseif {[string match u_scan_ctrl.* $name]} {
    lappend sequencer $inst
  } else {
    error "shift IR: $name is neither a chain cell nor a sequencer flop"
  }
}
if {[llength $sequencer] != $group_count} {
  error "shift IR: [llength $sequencer] sequencer flops for $group_count groups"
}

# SHIFT ACTIVITY
# Rates are per test_clk cycle. A chain cell takes a random bit on each
# pulse of its own group, so its output toggles with probability one half
# per pulse. The tester holds every functional pin and feeds random data on
# scan_in. Each sequencer bit is high for one cycle of the ring.
set pulse [expr {1.0 / $group_count}]
set data [expr {0.5 * $pulse}]
set_power_activity -input -activity 0 -duty 0.5
set_power_activity -input_ports [get_ports {scan_mode scan_en rst_n lite_rst_n}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports {mbist_mode clk lite_clk}] -activity 0 -duty 0
set_power_activity -input_ports [get_ports scan_in*] -activity $data -duty 0.5 -clock $test_clock

set data_pins {}
foreach inst $chain_cells {
  lappend data_pins {*}[output_pins $inst]
}
set_power_activity -pins $data_pins -activity $data -duty 0.5 -clock $test_clock

foreach inst $sequencer {
  foreach pin [output_pins $inst] {
    set duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 - $pulse : $pulse}]
    set_power_activity -pins $pin -activity [expr {2 * $pulse}] -duty $duty -clock $test_clock
  }
}

# Every gate, group or functional, has its group's shift phase as test
# enable, and scan_mode holds its functional enable low.
set gate_pins {}
foreach inst $gates {
  lappend gate_pins {*}[output_pins $inst]
}
set_power_activity -pins $gate_pins -activity [expr {2 * $pulse}] -duty [expr {0.5 * $pulse}] -clock $test_clock

# SRAMS
# An SRAM is clocked where its clock pin hangs on the gated tree, once per
# shift of one group. A macro whose chip enable the tool finds held low
# (activity and duty 0) is idle. Any other is taken as accessed on every
# pulse, because its enables come from chain flops that hold random data.
# An access draws the specification's full-rate figure, defined at one
# access per clk cycle, scaled by the pulse rate. The Liberty copy has no
# power tables, and the read data of an accessed macro toggle like chain
# data at that rate.
set test_density [lindex [get_property [get_ports test_clk] activity] 0]
set full_rate_hz [expr {1e9 / $::env(RFC_FULL_RATE_NS)}]
set macro_enables {}
foreach inst $macros {
  set enable [sta::find_pin "[$inst getName]/ce_in"]
  if {$enable eq "NULL"} {
    error "shift IR: [$inst getName] has no ce_in pin"
  }
  lassign [get_property $enable activity] density duty
  dict set macro_enables [$inst getName] [list [expr {2 * $density / $test_density}] $duty]
}

set macro_added 0.0
set macro_power {}
set macro_clocks {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $::env(RFC_MACRO_MW) $master_name]} {
    error "shift IR: no full-rate power for macro $master_name"
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] != 1} {
    error "shift IR: [$inst getName] has [llength $clock_pins] clock pins"
  }
  lappend macro_clocks [lindex $clock_pins 0]
  set pulses [expr {[lindex [get_property [lindex $clock_pins 0] activity] 0] / $test_density}]
  lassign [dict get $macro_enables [$inst getName]] enable_rate enable_duty
  set accessed [expr {$enable_rate != 0 || $enable_duty != 0}]
  dict set macro_accessed [$inst getName] $accessed
  set_power_activity -pins [output_pins $inst] -activity [expr {0.5 * $pulses * $accessed}] -duty 0.5 \
    -clock $test_clock
  set added [expr {$accessed * 1e-3 * [dict get $::env(RFC_MACRO_MW) $master_name] * $pulses * $test_density / 2
    / $full_rate_hz}]
  dict set macro_power [$inst getName] $added
  set macro_added [expr {$macro_added + $added}]
}

# SRAM GROUPS
# A macro belongs to the group whose gate drives its clock pin, through
# clock tree and repair buffers only.
proc clock_group {inst iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      error "shift IR: the clock of [$inst getName] comes from port [[lindex [$net getBTerms] 0] getName]"
    }
    set drivers {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend drivers $candidate
      }
    }
    if {[llength $drivers] != 1} {
      error "shift IR: clock net [$net getName] of [$inst getName] has [llength $drivers] drivers"
    }
    set driver [[lindex $drivers 0] getInst]
    if {[regexp {^u_scan_ctrl\.g_group\\?\[([0-9]+)\\?\]\.u_(clk|lite)_gate\.} [$driver getName] -> group]} {
      return $group
    }
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} {
      error "shift IR: the clock of [$inst getName] traces to [$driver getName]\
        ([[$driver getMaster] getName]), which is no group gate or buffer"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "shift IR: the clock of [$inst getName] traces to no group gate"
}

set edges [open $work/shift_edges.txt w]
set test_period_ns [expr {[get_property $test_clock period] / 1000.0}]
puts $edges [format "test_clk_ns %.4f" $test_period_ns]
foreach group [lsort -integer [dict keys $groups]] {
  dict set edge_energy $group {0.0 0 0}
}
foreach inst $macros clock $macro_clocks {
  set name [$inst getName]
  set group [clock_group $inst [$inst findITerm [get_property $clock lib_pin_name]]]
  if {![dict exists $edge_energy $group]} {
    error "shift IR: $name hangs on group $group, which has no gates"
  }
  set master_name [[$inst getMaster] getName]
  lassign [dict get $macro_enables $name] enable_rate enable_duty
  set accessed [dict get $macro_accessed $name]
  set energy [expr {$accessed * [dict get $::env(RFC_MACRO_MW) $master_name] * $::env(RFC_FULL_RATE_NS)}]
  puts $edges [format "macro %s %s group %d ce_in_activity %.6f ce_in_duty %.6f access_pj %.4f" \
    $name $master_name $group $enable_rate $enable_duty $energy]
  lassign [dict get $edge_energy $group] group_energy group_macros group_accessed
  dict set edge_energy $group [list [expr {$group_energy + $energy}] [incr group_macros] \
    [expr {$group_accessed + $accessed}]]
}
dict for {group figures} $edge_energy {
  puts $edges [format "edge %d sram_pj %.4f macros %d accessed %d" $group {*}$figures]
}

# ACTIVITY AUDIT
# Transitions per test_clk cycle at the registers, gates and SRAMs, as the
# tool propagated them. A register or SRAM clocked off the gated branches
# would break the stagger that this analysis assumes.
set audit [open $work/activity.txt w]
puts $audit [format "%d groups, test_clk %.1f ns, transitions per test_clk cycle:" $group_count \
  [expr {[get_property $test_clock period] / 1000.0}]]
proc audit {channel label pins expected} {
  set rates {}
  foreach pin $pins {
    lappend rates [expr {2 * [lindex [get_property $pin activity] 0] / $::test_density}]
  }
  set low [tcl::mathfunc::min {*}$rates]
  set high [tcl::mathfunc::max {*}$rates]
  puts $channel [format "%-18s %5d pins, %.4f to %.4f" $label [llength $rates] $low $high]
  if {abs($low - $expected) > 0.01 * $expected || abs($high - $expected) > 0.01 * $expected} {
    close $channel
    error "shift IR: $label run at $low to $high transitions a cycle, expected $expected"
  }
}

set chain_clocks {}
foreach inst $chain_cells {
  lappend chain_clocks [sta::find_pin "[$inst getName]/CLK"]
}
set gate_clocks {}
foreach inst $gates {
  lappend gate_clocks [sta::find_pin "[$inst getName]/CLK"]
}
set sequencer_clocks {}
foreach inst $sequencer {
  lappend sequencer_clocks [sta::find_pin "[$inst getName]/CLK"]
}
audit $audit "sequencer clocks" $sequencer_clocks 2.0
audit $audit "gate clock inputs" $gate_clocks 2.0
audit $audit "gate outputs" $gate_pins [expr {2 * $pulse}]
audit $audit "chain clock pins" $chain_clocks [expr {2 * $pulse}]
audit $audit "SRAM clock pins" $macro_clocks [expr {2 * $pulse}]
audit $audit "chain outputs" $data_pins $data
close $audit

# POWER
# Cell power at the libraries' corner, with the SRAM figures added. The
# grid solver adds a power set on an instance to that instance's own
# Liberty power, so an SRAM is given its access power alone.
report_power -digits 4 > $work/power.rpt
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set macro_own 0.0
foreach inst $macros {
  set name [$inst getName]
  set macro_own [expr {$macro_own + [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]}]
  set_pdnsim_inst_power -inst $name -power [dict get $macro_power $name]
}
set summary [open $work/power.txt w]
puts $summary [format "cells_mw %.4f" [expr {1e3 * $total}]]
puts $summary [format "macros_added_mw %.4f" [expr {1e3 * $macro_added}]]
puts $summary [format "total_mw %.4f" [expr {1e3 * ($total + $macro_added)}]]
puts $summary [format "grid_report_mw %.4f" [expr {1e3 * ($total - $macro_own + $macro_added)}]]
puts $summary "supply_pins_joined $joined"
close $summary
puts $edges [format "cells_pj %.4f" [expr {1e3 * $total * $test_period_ns}]]
close $edges

# DROP
# The solver turns power into current at the net's voltage. A power scale
# above one, which serves to check the verdict, is applied by solving at the
# supply divided by the scale, so that every current and drop grows by it.
set_pdnsim_net_voltage -net VDD -voltage [expr {$::env(RFC_SUPPLY) / $::env(RFC_POWER_SCALE)}]
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.voltage.csv -error_file $work/$net.errors.txt
}
