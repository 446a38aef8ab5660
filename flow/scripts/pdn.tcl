source $::env(FLOW_SCRIPTS)/setup.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The bumps feed M9. M8 and M9 carry power only, M7 straps stay between the
# reserved bands, and M5 and M6 spread the current down to the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 BETWEEN THE BANDS
# Each gap between bands gets two VDD and VSS pairs, at a sixth of a slice on
# either side of the gap's centre.
lassign [rfc_core] core_left core_bottom core_right core_top
lassign [rfc_die] die_left die_bottom die_right die_top
set slice [expr {($die_right - $die_left) / $::env(RFC_M7_BANDS)}]
set m7_width 0.544
set m7_spacing 0.544
foreach side {-1 1} {
  set centre [expr {$die_left + $slice + $side * $slice / 6.0}]
  while {$centre - $slice > $core_left + $m7_width + $m7_spacing} {
    set centre [expr {$centre - $slice}]
  }
  set offset [expr {$centre - $core_left - $m7_width - $m7_spacing / 2}]
  set offset [expr {0.064 * round($offset / 0.064)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $slice -offset $offset
}

# M8 and M9 spread the bump current across the core. At a 10.8 um pitch the
# functional drop reached 2.58% (run first-pass), mostly in these two
# layers, so each net repeats every 5.4 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7

# VIAS
# Pdngen's default via arrays break the spacing rules above M6: V6 cuts stand
# 34 nm apart where 45 are needed, and V8 arrays fail the GDS check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# SRAM supply pins run east to west on M4 and join the M5 straps above.
# The halo is where the core grid places no vias. At 2.0 um it covered the
# whole 3.4 um channel between two stacked banks, so the rails there were fed
# only from beyond the banks' ends, 21.6 um apart, and run second-pass had its
# worst drop (3.42%) in that channel. Rows stop 1.08 um from a macro, so a
# halo of 1.0 um gives every rail its vias at each M5 strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
