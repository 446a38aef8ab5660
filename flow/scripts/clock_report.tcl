# Clock tree by level at one corner: worst transition on every clock net,
# and the arrival at the registers below each root and each clock gate.
set corner $::env(RFC_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/*${corner}_nldm*.lib*] {
  if {[regexp {_(L|R|SL)VT_} $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_db $::env(RFC_ODB)
source $::env(FLOW_SCRIPTS)/clock.tcl
source $platform/setRC.tcl

# FUNCTIONAL CONSTRAINTS
# The root mux inputs are held instead of scan_mode, so that OpenSTA passes
# edges through the group gates.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/func.sdc
unset_case_analysis [get_ports scan_mode]
set_case_analysis 0 [get_pins u_scan_ctrl.u_*_mux.u_mux/A2]
set_case_analysis 1 [get_pins u_scan_ctrl.u_*_mux.u_mux/B2]
if {[info exists ::env(RFC_SPEF)] && $::env(RFC_SPEF) ne ""} {
  read_spef $::env(RFC_SPEF)
} elseif {[info exists ::env(RFC_GLOBAL_ROUTE)]} {
  source $::env(FLOW_SCRIPTS)/grt_layers.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# WALK
# Level 0 is the root mux output. Each buffer, inverter or clock gate on the
# way to a register adds one level.
proc worst_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc register_arrivals {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} {
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
        dict for {name seconds} $corners {
          lappend found [expr {$seconds * 1e12}]
        }
      }
    }
  }
  return $found
}

set report [open $::env(RFC_CLOCK_REPORT) w]
puts $report "corner $corner, database [file tail $::env(RFC_ODB)]"
foreach {clock mux} {clk u_scan_ctrl.u_clk_mux.u_mux lite_clk u_scan_ctrl.u_lite_mux.u_mux} {
  set queue [list [list [rfc_output_net [[ord::get_db_block] findInst $mux]] 0 root]]
  set levels {}
  set gates {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gate
    set slew [worst_slew $net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set output [rfc_output_net $inst]
      set cell [[sta::find_instance [$inst getName]] liberty_cell]
      if {$output ne "NULL" && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter] || [string match ICG* [$cell name]])} {
        set next_gate $gate
        if {[string match ICG* [$cell name]]} {
          set next_gate [$inst getName]
        }
        lappend queue [list $output [expr {$level + 1}] $next_gate]
      } else {
        set leaf 1
      }
    }
    set kind [expr {$leaf ? "leaf" : "trunk"}]
    if {![dict exists $levels $level,$kind] || [lindex [dict get $levels $level,$kind] 1] < $slew} {
      dict set levels $level,$kind [list [$net getName] $slew]
    }
    dict incr counts $clock,$level,$kind
    foreach arrival [register_arrivals $net] {
      dict lappend gates $gate $arrival
      dict lappend gates "all" $arrival
    }
  }

  puts $report "\nCLOCK $clock: worst transition by level (ps)"
  foreach key [lsort -dictionary [dict keys $levels]] {
    lassign [split $key ,] level kind
    lassign [dict get $levels $key] name slew
    puts $report [format "  level %2d %-5s nets %4d  worst %6.1f  %s" $level $kind [dict get $counts $clock,$level,$kind] $slew $name]
  }
  puts $report "\nCLOCK $clock: register clock arrival (ps) by gate"
  foreach gate [lsort -dictionary [dict keys $gates]] {
    set values [dict get $gates $gate]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "  %-48s regs %5d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f" $gate [llength $values] $mean $low $high [expr {$high - $low}]]
  }
}
close $report
