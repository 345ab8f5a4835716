# Boxes of a placed database for the picture: die, macros, cells, spares, pins
source $::env(SMU_ROOT)/flow/common/util.tcl
read_db $::env(SMU_DB)
set block [smu_block]
set out [open $::env(SMU_BOXES) w]

proc box_line {out kind box} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [smu_um [$box xMin]] [smu_um [$box yMin]] \
    [smu_um [$box xMax]] [smu_um [$box yMax]]]
}

box_line $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set kind flop
  } elseif {[string match TAPCELL* [$master getName]] || [$master isFiller]} {
    continue
  } else {
    set kind cell
  }
  box_line $out $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    box_line $out pin [$bpin getBBox]
  }
}
close $out
