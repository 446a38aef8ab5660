# INTEGRATION SDC ON THE NETLIST VIEW
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The platform's suppression file uses openroad's command, which sta names suppress_msg.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeram_32x46.lib
read_verilog $::env(RFC_VIEW_NETLIST)
link_design rfc_top

read_sdc $::env(RFC_VIEW_SDC)
puts "[file tail $::env(RFC_VIEW_SDC)] read, [llength [all_clocks]] clocks"
