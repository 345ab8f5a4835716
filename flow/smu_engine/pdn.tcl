# smu_engine power grid
# M1 and M2 rails under every row, M5 straps up and M6 straps across at
# 5.4 um, supply pins on the M6 straps for the top's M7 grid. The static drop
# this gives is derived in the floorplan document.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register file
# It is 8.36 um wide, so the core's 5.4 um M5 pitch put one VDD strap over it,
# and that strap carried all 17 mA of the macro (2.65% of drop in run E9). Its
# own M5 straps at 1.08 um give each M4 supply stripe four ways up to M6.
define_pdn_grid -name scales -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid scales -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.36
add_pdn_connect -grid scales -layers {M4 M5}
add_pdn_connect -grid scales -layers {M5 M6}

# Row banks
# Their supply is on M4 stripes across the whole macro, reached from the M5
# straps that pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

