# Parasitics for the B stepping's own timing notes
#
# eco_extract (eco/spare_eco.tcl) runs the extraction, which fills the
# database's RC networks but does not annotate the timer: the flow's final
# report writes the result to SPEF and reads it back. Without that, the
# notes of the first B runs timed every net by its pins alone (0.5 to
# 0.9 fF on runs of 100 um at the top) and gave the NaN flag's read path
# 361.0 ps of slack on B-T16, whose sign-off missed it by 26.9 ps.
# eco/spare_eco.tcl is an input of the base's land and fix stages and stays
# as it is, so the SPEF step lives here, for the B scripts alone.
proc eco_b_parasitics {stem} {
  if {!$::eco_is_routed} { return }
  eco_extract
  write_spef $stem.spef
  read_spef $stem.spef
  eco_note "eco: timing below on the extracted parasitics of the B database ($stem.spef)"
}
