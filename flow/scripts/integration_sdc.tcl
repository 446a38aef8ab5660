# Writes the integration SDC of each mode and corner from the mode's sign-off
# SDC, with every port budget restated against the clock at the port.
# tclsh flow/scripts/integration_sdc.tcl VIEWS MODE...
lassign $argv views
set modes [lrange $argv 1 end]

# CLOCK INSERTION AND PORTS
# views.tcl measured the mean arrival of each clock at its registers in every
# mode and corner, and listed the ports.
set arrival {}
foreach path [glob -directory $views/clocks *-*.tcl] {
  source $path
}
source $views/clocks/ports.tcl
set ports [concat $inputs $outputs]

proc arrival_ps {mode corner clock} {
  if {![dict exists $::arrival $mode $corner $clock]} {
    error "no $corner arrival of $clock in mode $mode under $::views/clocks"
  }
  return [dict get $::arrival $mode $corner $clock]
}

# Bus bits collapse to name[*] where the list holds the whole bus.
proc port_patterns {names} {
  set patterns {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      set bits [lsearch -all -inline -glob $::ports "$bus\\\[*\\\]"]
      set present [lsearch -all -inline -glob $names "$bus\\\[*\\\]"]
      if {[llength $bits] == [llength $present]} {
        set name "$bus\[*\]"
      }
    }
    if {$name ni $patterns} {
      lappend patterns $name
    }
  }
  return $patterns
}

# Long port lists wrap inside their braces.
proc object {command patterns} {
  set patterns [regsub -all {\s+} [string trim $patterns] " "]
  if {[llength $patterns] == 1 && ![string match {*\[*} $patterns]} {
    return "\[$command $patterns\]"
  }
  set lines {}
  set line ""
  foreach pattern $patterns {
    if {$line ne "" && [string length "$line $pattern"] > 72} {
      lappend lines $line
      set line ""
    }
    set line [string trim "$line $pattern"]
  }
  lappend lines $line
  return "\[$command {[join $lines "\n  "]}\]"
}

proc word {text} {
  if {[string match {\[*\]} $text] || ![regexp {\s} $text]} {
    return $text
  }
  return "{$text}"
}

# STAND-INS FOR THE SDC COMMANDS
# The sign-off SDC runs in a child interpreter in which each command writes
# its own line. A command that has no stand-in here stops the script, so an
# SDC that grows a new kind of constraint is never dropped in silence.
proc emit {line} {
  lappend ::emitted $line
}

proc sdc_get_ports {args} {
  foreach pattern [join $args] {
    if {![llength [lsearch -all -glob $::ports [string map {\[ \\\[ \] \\\]} $pattern]]]} {
      error "get_ports $pattern matches no port"
    }
  }
  return [object get_ports [join $args]]
}

proc sdc_get_clocks {args} {
  return [object get_clocks [join $args]]
}

proc sdc_get_lib_cells {args} {
  return [object get_lib_cells [join $args]]
}

proc sdc_all_inputs {} {
  return {[all_inputs]}
}

proc sdc_all_outputs {} {
  return {[all_outputs]}
}

proc sdc_all_clocks {} {
  return {[all_clocks]}
}

# at_mean_arrival hands the budget commands a marker in place of the
# reference register.
proc sdc_at_mean_arrival {clock} {
  dict set ::budget_clocks $clock 1
  return [list -clock $clock -reference_pin mean_arrival]
}

proc sdc_source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "the SDC sources $path, which has no stand-in"
  }
  set ::dropped 1
}

proc sdc_set_timing_derate {args} {
  set ::dropped 1
}

proc sdc_create_clock {args} {
  set name [lindex $args [lsearch $args -name]+1]
  if {![regexp {^\[get_ports (\S+)\]$} [lindex $args end] -> port]} {
    error "clock $name is not defined on one port"
  }
  lappend ::clocks $name $port
  emit "create_clock [join [lmap arg $args {word $arg}]]"
}

proc sdc_set_driving_cell {args} {
  if {[lindex $args end] ne {[all_inputs]}} {
    error "set_driving_cell on [lindex $args end]: only all_inputs has a stand-in"
  }
  set driven {}
  foreach port $::inputs {
    if {$port ni [dict values $::clocks]} {
      lappend driven $port
    }
  }
  emit "# The clock ports have no driving cell: their clocks are defined at the pin."
  emit "set_driving_cell [join [lrange $args 0 end-1]] [object get_ports [join [port_patterns $driven]]]"
}

proc sdc_port_delay {command args} {
  set side ""
  set clock ""
  set reference ""
  set words {}
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set arg [lindex $args $i]
    switch -- $arg {
      -clock { set clock [lindex $args [incr i]]; lappend words -clock $clock }
      -reference_pin { set reference [lindex $args [incr i]] }
      -max - -min { set side $arg; lappend words $arg }
      -add_delay - -clock_fall - -rise - -fall { lappend words $arg }
      default { lappend values $arg }
    }
  }
  lassign $values delay target
  if {$reference ne ""} {
    if {$side eq ""} {
      error "$command $args: a budget at the mean arrival needs -max or -min"
    }
    set shift [arrival_ps $::mode $::corner $clock]
    set delay [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    set delay [format %.0f $delay]
  }
  emit "$command [join $words] $delay $target"
}

proc sdc_set_input_delay {args} {
  sdc_port_delay set_input_delay {*}$args
}

proc sdc_set_output_delay {args} {
  sdc_port_delay set_output_delay {*}$args
}

foreach command {set_clock_uncertainty set_clock_groups set_case_analysis set_load set_max_delay set_false_path
                 set_max_time_borrow} {
  proc sdc_$command {args} "emit \"$command \[join \[lmap arg \$args {word \$arg}\]\]\""
}

# ONE MODE
proc convert {mode corner source} {
  set ::mode $mode
  set ::corner $corner
  set ::clocks {}
  set ::budget_clocks {}
  set sdc [interp create]
  foreach command [info commands sdc_*] {
    interp alias $sdc [string range $command 4 end] {} $command
  }

  set lines {}
  set comments {}
  set chunk ""
  set stream [open $source]
  foreach line [split [read $stream] "\n"] {
    if {$chunk eq "" && [regexp {^\s*#} $line]} {
      lappend comments $line
      continue
    }
    if {$chunk eq "" && [string trim $line] eq ""} {
      if {[llength $comments]} {
        lappend comments ""
      } elseif {[llength $lines] && [lindex $lines end] ne ""} {
        lappend lines ""
      }
      continue
    }
    append chunk $line "\n"
    if {![info complete $chunk]} {
      continue
    }

    set ::emitted {}
    set ::dropped 0
    if {[catch {interp eval $sdc $chunk} message]} {
      error "$source: $message\n  in: [string trim $chunk]"
    }
    if {$::dropped} {
      set comments {}
    } elseif {[llength $::emitted]} {
      if {[regexp {;\s*(#.*)$} [string trim $chunk] -> remark]} {
        lset ::emitted end "[lindex $::emitted end]  ;$remark"
      }
      lappend lines {*}$comments {*}$::emitted
      set comments {}
    }
    set chunk ""
  }
  close $stream
  interp delete $sdc
  while {[llength $lines] && [lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  return $lines
}

# FILES
# Insertion delay differs by corner, so each corner gets its own file.
foreach mode $modes {
  foreach {corner process} {slow SS fast FF} {
    set source flow/sdc/$mode.sdc
    set body [convert $mode $corner $source]
    set header [list \
      "# Generated by flow/scripts/integration_sdc.tcl (make views) from $source and the clock" \
      "# insertion of the ECO's final database (make eco) at $process." \
      "# Sign-off places each port budget at the mean clock arrival at the block's registers." \
      "# Here every budget is against the clock at the port instead, shifted by that arrival:"]
    foreach name [dict keys $::budget_clocks] {
      lappend header [format "#   %-9s %4.0f ps" $name [arrival_ps $mode $corner $name]]
    }
    lappend header "# Derates and the SRAM views' extra variation are the block's own analysis and" \
      "# are left out. The Liberty views were written with them in force." "" \
      "set_units -time ps -capacitance fF" ""
    set path $views/rfc_top_${mode}_$corner.sdc
    set stream [open $path w]
    puts $stream [join [concat $header $body] "\n"]
    close $stream
    puts "$path: [llength $body] lines from $source"
  }
}
