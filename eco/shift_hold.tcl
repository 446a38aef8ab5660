# SHIFT-MODE HOLD OF THE START DATABASE
# The framing ECO times its new paths with the flow's constraints (func mode),
# where the s_axil and m_axi inputs are timed against their own clock. In
# shift mode every input is timed against test_clk at the mean arrival of the
# clk tree's flops, and the inputs that a lite_clk register captures hold the
# block's least hold at the fast corner (release 1.0: 7.59 ps at
# u_config.w_data[2], as sign-off reports). A lite_clk leaf that gains a sink
# delays the capture edge of those registers, which func mode does not show.
#
# This script reads release 1.0's final database with its extraction, the
# fast corner's libraries and the shift-mode SDC, and writes the hold slack
# of every register and latch input under RFC_SHIFT_HOLD_LIMIT ps, worst
# first, for eco/framing.tcl to guard. It fails on a database with no hold
# path at all, since that would be a misread and not a clean start.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach lib [glob $platform/lib/NLDM/*FF_nldm*.lib*] {
  if {[regexp {_(L|R|SL)VT_} $lib]} {
    lappend libs $lib
  }
}
foreach lib [lsort $libs] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_db $::env(RFC_FRAMING_START)
source $platform/setRC.tcl
read_spef $::env(RFC_FRAMING_SPEF)
# The SDC takes its input reference from the propagated clock tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/sdc/shift.sdc

set limit $::env(RFC_SHIFT_HOLD_LIMIT)
set rows {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string first / $name] > 0} {
    lappend rows [list $name [get_property $path slack]]
  }
}
if {![llength $rows]} {
  error "shift_hold: no register input under $limit ps in shift mode"
}
set out [open $::env(RFC_SHIFT_HOLD_OUT) w]
puts $out "# Shift-mode hold at the fast corner of the framing ECO's start database, in ps,"
puts $out "# for register and latch inputs under $limit ps (written by eco/shift_hold.tcl)."
foreach row [lsort -real -index 1 $rows] {
  puts $out [format "%s %.3f" {*}$row]
}
close $out
puts [format "shift_hold: worst %.2f ps, %d inputs under %s ps" [lindex [lsort -real -index 1 $rows] 0 1] [llength $rows] $limit]
