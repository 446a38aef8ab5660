proc rfc_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# PIN SIDES
# The motion-compensation unit lies to the west, the memory fabric to the
# north, configuration and the tester to the south. Place_pins puts the west
# pins on M4 and M6 and the others on M5.
set_io_pin_constraint -region left:* -pin_names [rfc_ports {req_* win_* clk rst_n}]
set_io_pin_constraint -region top:* -pin_names [rfc_ports {m_axi_*}]
set_io_pin_constraint -region bottom:* -pin_names [rfc_ports {s_axil_* lite_clk lite_rst_n test_clk scan_* mbist_*}]
