# smu_top power grid
# M1 and M2 rails, M5 and M6 straps in the strips and channels, M7 straps
# over everything at 5.4 um with the supply pins. The engines' M6 straps are reached
# from M7 through vias at a cut pitch of 0.34 um, because pdngen's default
# V6 arrays break the deck's spacing.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Revision ties
# global_connect skips dont_touch cells, and the revision ties are marked
# after the floorplan, before any connection rule exists, so T11 and T12 left
# their 32 supply pins open. They are tied here by hand.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match *u_revision/g_bit* [$inst getName]]} { continue }
  $inst setDoNotTouch 0
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      $iterm connect [$block findNet $pin]
    }
  }
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Engines: their M6 straps under the top's M7
# Sign-off loads each engine at its M6 supply pins, so an engine's whole
# current runs along those straps to the nearest M7 strap. At a 10.8 um M7
# pitch that left 2.9% of drop at the pins in run T8, so the M7 straps stand
# at 5.4 um. Straps of the engines' own grid at a finer pitch were cut off
# from the top's pins by pdngen and left the engines unconnected (T10).
define_pdn_grid -name engines -voltage_domains CORE -macro -cells smu_engine -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# Gamma/beta store: M4 supply stripes under the M5 straps
define_pdn_grid -name stores -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid stores -layers {M4 M5}
