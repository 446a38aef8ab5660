# Placed or routed timing of one database in each mode at the slow corner, with the sign-off SDC of that mode.
# One session per mode, since constraints read later would add to those of the mode before.
set platform $::env(FLOW_HOME)/platforms/asap7

foreach lib [glob $platform/lib/NLDM/*SS_nldm*.lib*] {
  if {[regexp {_(L|R|SL)VT_} $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_db $::env(RFC_ODB)

source $platform/setRC.tcl
file mkdir $::env(RFC_REPORTS)

set mode $::env(RFC_MODE)
read_sdc $::env(PROJECT_ROOT)/flow/sdc/$mode.sdc

# OpenSTA passes no edge through an ICG whose enable is held at 1, which would
# leave every flop behind a group gate untimed in func and mbist. This report
# holds the root mux inputs instead of scan_mode, so the gates' enables stay
# free, and drops the paths that scan_mode holds constant in these modes: from
# the pin itself, the sequencer and the scan inputs, and to the scan outputs.
if {$mode in {func mbist}} {
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 0 [get_pins u_scan_ctrl.u_*_mux.u_mux/A2]
  set_case_analysis 1 [get_pins u_scan_ctrl.u_*_mux.u_mux/B2]
  set_false_path -from [get_ports {scan_mode scan_in[*]}]
  set_false_path -from [get_clocks test_clk]
  set_false_path -to [get_ports {scan_out[*]}]
}

if {[info exists ::env(RFC_SPEF)]} {
  read_spef $::env(RFC_SPEF)
} else {
  estimate_parasitics -placement
}

set report $::env(RFC_REPORTS)/$mode.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint -digits 1 -from [all_registers] -to [all_registers] >> $report
