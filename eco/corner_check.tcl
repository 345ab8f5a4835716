# Corner spacings of the nets that an ECO routed, on a finished database
# Run: ECO_DB=X.odb ECO_NETS=names.txt openroad -no_init -exit eco/corner_check.tcl
source $::env(SMU_ROOT)/eco/spare_eco.tcl
read_db $::env(ECO_DB)

set nets {}
set channel [open $::env(ECO_NETS) r]
foreach name [split [string trim [read $channel]] "\n"] {
  lappend nets [eco_net $name]
}
close $channel

set corners [eco_corners $nets]
foreach corner $corners {
  lassign $corner layer name other x y distance
  puts [format "corners: %s, %s and %s at %.3f %.3f um, %.1f nm" $layer $name $other $x $y [expr {$distance * 1000}]]
}
if {[llength $corners]} {
  puts "corners: FAIL [llength $corners] corner spacings of [llength $nets] nets"
  exit 1
}
puts "corners: PASS, no corner spacing of [llength $nets] nets"
