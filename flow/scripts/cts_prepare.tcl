source $::env(FLOW_SCRIPTS)/clock.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the twelve SRAMs a macro tree of their own,
# clocked well ahead of their registers. Their clock pins come off the tree
# here, and cts_repair.tcl hangs them on leaf nets of the register tree.
set ::rfc_sram_clocks {}
foreach iterm [rfc_macro_clock_pins] {
  set net [$iterm getNet]
  dict set ::rfc_sram_clocks [[$iterm getInst] getName] [list [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect
}
puts "CTS: [dict size $::rfc_sram_clocks] SRAM clock pins taken off the tree"
