set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  # The stagger sequencer makes the shift clocks, so it stays off the chains.
  if {[string match $::env(RFC_SCAN_KEEP_OFF) $name]} {
    lappend kept $name
    continue
  }

  # SI joins D until the chains are stitched after global placement, so the
  # flop behaves as before whatever scan_en does.
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}.scan]
  set data [[$inst findITerm D] getNet]
  [$scan_flop findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect [[$inst findITerm QN] getNet]
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "Scan swap: $swapped flops now SDFH, [llength $kept] kept off the chains"
foreach name $kept {
  puts "  off chain: $name"
}
